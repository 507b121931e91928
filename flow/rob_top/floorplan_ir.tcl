source flow/rob_top/settings.tcl

foreach name {IR_DEF IR_BUMPS IR_OUT IR_LIMITS IR_BANK_RUN IR_TOP_RUN IR_TOP_CONFIG ROB_BANK_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set out $::env(IR_OUT)
file mkdir $out

proc read_text {name} {
    if {![file readable $name]} {
        error "$name is missing"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# design
# The floorplan comes in as DEF, so that the router and OpenROAD can both read it. The typical
# cell libraries only set the units of the wire values.
foreach lib $::env(TT_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) views/pll/rob_pll.lef $::env(ROB_BANK_LEF)] {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# wire resistance
# setRC.tcl stops at M7 and V8, which would leave the M8 and M9 straps without resistance. They take
# M7's sheet resistance and V9 takes V8's, the values that the sign-off IR run uses.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer from} {M8 M7 M9 M7 V9 V8} {
    [$tech findLayer $layer] setResistance [[$tech findLayer $from] getResistance]
}

# limit and supply
# The power figures are those of the typical corner, whose supply is 0.7 V.
set supply 0.7
set limit ""
set section ""
foreach line [split [read_text $::env(IR_LIMITS)] \n] {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
    if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $line -> limit]} break
}
if {$limit eq ""} {
    error "$::env(IR_LIMITS) sets no ir_drop_pct under \[limits\]"
}

# power of the parts
# A bank draws what its own sign-off run measured. The SRAMs and the PLL draw what the top's run gave
# each instance, and every SRAM the extra power that the top's configuration charges it.
# IR_BANK_MW gives a bank's power where the bank has no run of its own yet.
if {[info exists ::env(IR_BANK_MW)] && $::env(IR_BANK_MW) ne ""} {
    set bank_mw $::env(IR_BANK_MW)
    if {![string is double -strict $bank_mw]} {
        error "IR_BANK_MW is no power in mW: $bank_mw"
    }
} elseif {![regexp {"power_mw":\s*([0-9.eE+-]+)} [read_text $::env(IR_BANK_RUN)/report.json] -> bank_mw]} {
    error "no power_mw in $::env(IR_BANK_RUN)/report.json"
}
if {![regexp -line "^\\s*macro_mw\\.$sram_master\\s*=\\s*(\[0-9.\]+)\\s*$" [read_text $::env(IR_TOP_CONFIG)] -> sram_extra_mw]} {
    error "no macro_mw.$sram_master in $::env(IR_TOP_CONFIG)"
}

set instance_w [dict create]
set logic_w 0.0
set lines [split [string trim [read_text $::env(IR_TOP_RUN)/power/instances.tsv]] \n]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unknown columns in $::env(IR_TOP_RUN)/power/instances.tsv"
}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields name cell - - - watts
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
        error "unreadable line in $::env(IR_TOP_RUN)/power/instances.tsv: $line"
    }
    if {$cell eq $bank_master} continue
    if {$cell eq $sram_master || $cell eq $pll_master} {
        dict set instance_w $name $watts
        dict set instance_cell $name $cell
    } else {
        set logic_w [expr {$logic_w + $watts}]
    }
}

# IR_TOTAL_MW gives the whole top with its banks before the top has a run of its own. The top's own
# cells then draw what the banks, SRAMs and PLL leave of it.
if {[info exists ::env(IR_TOTAL_MW)] && $::env(IR_TOTAL_MW) ne ""} {
    set total_mw $::env(IR_TOTAL_MW)
    if {![string is double -strict $total_mw]} {
        error "IR_TOTAL_MW is no power in mW: $total_mw"
    }
    set bank_count 0
    foreach inst [$block getInsts] {
        incr bank_count [expr {[[$inst getMaster] getName] eq $bank_master}]
    }
    set macro_w 0.0
    dict for {name watts} $instance_w {
        set macro_w [expr {$macro_w + $watts}]
        if {[dict get $instance_cell $name] eq $sram_master} {
            set macro_w [expr {$macro_w + $sram_extra_mw / 1000.0}]
        }
    }
    set logic_w [expr {$total_mw / 1000.0 - $bank_count * $bank_mw / 1000.0 - $macro_w}]
    if {$logic_w <= 0} {
        error [format "IR_TOTAL_MW of %s mW leaves nothing for the top's cells beside %d banks of %s mW and %.3f mW of macros" \
                   $total_mw $bank_count $bank_mw [expr {1000.0 * $macro_w}]]
    }
}

# The top's own cells are not placed yet, so their power is spread evenly over the tap cells, which
# stand only in the rows of the spine and the channels, where the cells will go.
proc is_tap {inst} {
    expr {[$inst isPlaced] && [string match TAPCELL_* [[$inst getMaster] getName]]}
}
set tap_count 0
foreach inst [$block getInsts] {
    incr tap_count [is_tap $inst]
}
if {$tap_count == 0} {
    error "no tap cells to carry the top's own power"
}
set tap_w [expr {$logic_w / $tap_count}]

set charged [dict create bank 0.0 sram 0.0 pll 0.0 logic 0.0]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set part ""
    set watts 0.0
    if {$master eq $bank_master} {
        set part bank
        set watts [expr {$bank_mw / 1000.0}]
    } elseif {$master eq $sram_master || $master eq $pll_master} {
        if {![dict exists $instance_w $name]} {
            error "$::env(IR_TOP_RUN) gives no power for $name"
        }
        set part pll
        set watts [dict get $instance_w $name]
        if {$master eq $sram_master} {
            set part sram
            set watts [expr {$watts + $sram_extra_mw / 1000.0}]
        }
        dict unset instance_w $name
    } elseif {[is_tap $inst]} {
        set part logic
        set watts $tap_w
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    if {$part ne ""} {
        dict set charged $part [expr {[dict get $charged $part] + $watts}]
    }
}
if {[dict size $instance_w]} {
    error "no instance in the floorplan for [join [dict keys $instance_w]]"
}
dict for {part watts} $charged {
    puts [format "ir power %s %.3f mW" $part [expr {1000.0 * $watts}]]
}

# sources
# Each feed point of the bumps is a 2 um square on its strap, as sign-off takes a feed point, rather
# than the 16 um pad. The figure then errs high.
set source_size 2.0
set feeds [dict create]
set lines [split [string trim [read_text $::env(IR_BUMPS)]] \n]
if {[lindex $lines 0] ne "net,layer,x,y"} {
    error "unknown columns in $::env(IR_BUMPS)"
}
foreach line [lrange $lines 1 end] {
    set fields [split $line ,]
    lassign $fields net layer x y
    if {[llength $fields] != 4 || $layer ne $top_supply_layer || ![string is double -strict $x] || ![string is double -strict $y]} {
        error "unreadable line in $::env(IR_BUMPS): $line"
    }
    dict lappend feeds $net [list $x $y]
}

# drop of each net
set failed {}
foreach {net kind} {VDD power VSS ground VDD_PLL power VSS_PLL ground} {
    if {![dict exists $feeds $net]} {
        error "$::env(IR_BUMPS) has no feed point of $net"
    }
    set volts [expr {$kind eq "power" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    set vsrc [open $out/$net.vsrc w]
    foreach feed [dict get $feeds $net] {
        puts $vsrc [join [list {*}$feed $source_size $volts] ", "]
    }
    close $vsrc
    file delete -force $out/$net.voltage.csv $out/$net.errors
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors

    # worst pin of the net
    set worst ""
    set lines [split [string trim [read_text $out/$net.voltage.csv]] \n]
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        if {[llength $fields] != 6 || ![string is double -strict $voltage]} {
            error "unreadable line in $out/$net.voltage.csv: $line"
        }
        set drop [expr {$kind eq "power" ? $supply - $voltage : $voltage}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
            set worst_pin [lindex $fields 0]
        }
    }
    if {$worst eq ""} {
        error "$out/$net.voltage.csv holds no pin"
    }
    set percent [expr {100.0 * $worst / $supply}]
    puts [format "ir %s %d feed points, worst drop %.2f mV (%.3f%% of %.2f V) at %s, limit %s%%" \
              $net [llength [dict get $feeds $net]] [expr {1000.0 * $worst}] $percent $supply $worst_pin $limit]
    if {$percent > $limit} {
        lappend failed [format "%s %.3f%%" $net $percent]
    }
}

if {[llength $failed]} {
    error "drop over $limit% of the supply: [join $failed {, }]"
}
