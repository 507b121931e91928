source flow/rob_bank/settings.tcl

foreach name {IR_DEF IR_OUT IR_LIMITS IR_CONFIG IR_SYNTH IR_REFERENCE_RUN IR_REFERENCE_SYNTH} {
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

proc synthesis_area {results} {
    if {![regexp -line {^area\s+([0-9.]+)\s*$} [read_text $results] -> area]} {
        error "no area in $results"
    }
    return $area
}

# design
# The typical cell libraries only set the units of the wire values.
foreach lib $::env(TT_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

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
if {![regexp -line "^\\s*macro_mw\\.$sram_master\\s*=\\s*(\[0-9.\]+)\\s*$" [read_text $::env(IR_CONFIG)] -> sram_extra_mw]} {
    error "no macro_mw.$sram_master in $::env(IR_CONFIG)"
}

# power of the reference bank
# Every SRAM draws the most that the reference run gave any of its SRAMs. The logic draws the
# reference's logic power scaled by the cell area of the two first syntheses.
set reference $::env(IR_REFERENCE_RUN)
set report [read_text $reference/report.json]
foreach figure {power_mw macro_power_mw} {
    if {![regexp "\"$figure\":\\s*(\[0-9.eE+-\]+)" $report -> reference_$figure]} {
        error "no $figure in $reference/report.json"
    }
}
set lines [split [string trim [read_text $reference/power/instances.tsv]] \n]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "unknown columns in $reference/power/instances.tsv"
}
set reference_srams 0
set sram_w 0.0
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    lassign $fields name cell - - - watts
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
        error "unreadable line in $reference/power/instances.tsv: $line"
    }
    if {$cell eq $sram_master} {
        incr reference_srams
        set sram_w [expr {max($sram_w, $watts)}]
    }
}
if {$reference_srams == 0} {
    error "$reference/power/instances.tsv holds no $sram_master"
}
set sram_w [expr {$sram_w + $sram_extra_mw / 1000.0}]

set master [[ord::get_db] findMaster $sram_master]
set sram_area [expr {[$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
set srams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
set cell_area [expr {[synthesis_area $::env(IR_SYNTH)] - [llength $srams] * $sram_area}]
set reference_cell_area [expr {[synthesis_area $::env(IR_REFERENCE_SYNTH)] - $reference_srams * $sram_area}]
set logic_w [expr {($reference_power_mw - $reference_macro_power_mw) / 1000.0 * $cell_area / $reference_cell_area}]
puts [format "ir reference: %.3f mW of logic on %.1f um2, SRAM at most %.3f mW" \
          [expr {$reference_power_mw - $reference_macro_power_mw}] $reference_cell_area \
          [expr {1000.0 * $sram_w - $sram_extra_mw}]]

# The cells are not placed yet, so the logic power is spread evenly over the tap cells, which stand
# in every row where cells will go.
set taps [lmap inst [$block getInsts] { expr {[string match TAPCELL_* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {[llength $taps] == 0} {
    error "no tap cells to carry the logic power"
}
set tap_w [expr {$logic_w / [llength $taps]}]
foreach inst [$block getInsts] {
    set watts 0.0
    if {[[$inst getMaster] getName] eq $sram_master} {
        set watts $sram_w
    } elseif {[string match TAPCELL_* [[$inst getMaster] getName]]} {
        set watts $tap_w
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
puts [format "ir power: %d SRAMs %.3f mW, logic %.3f mW on %.1f um2 over %d taps, total %.3f mW" \
          [llength $srams] [expr {1000.0 * [llength $srams] * $sram_w}] [expr {1000.0 * $logic_w}] $cell_area \
          [llength $taps] [expr {1000.0 * ([llength $srams] * $sram_w + $logic_w)}]]

# drop of each net
# The M6 straps are the bank's supply pins, where the top's grid lands, so each net is fed over all
# of them.
set failed {}
foreach {net kind} {VDD power VSS ground} {
    set volts [expr {$kind eq "power" ? $supply : 0.0}]
    set_pdnsim_net_voltage -net $net -voltage $volts
    file delete -force $out/$net.voltage.csv
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv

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
    puts [format "ir %s worst drop %.2f mV (%.3f%% of %.2f V) at %s, limit %s%%" \
              $net [expr {1000.0 * $worst}] $percent $supply $worst_pin $limit]
    if {$percent > $limit} {
        lappend failed [format "%s %.3f%%" $net $percent]
    }
}

if {[llength $failed]} {
    error "drop over $limit% of the supply: [join $failed {, }]"
}
