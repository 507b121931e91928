set level $::env(CHECK_LEVEL)
set part $::env(CHECK_PART)
set def_file $::env(CHECK_DEF)

# targets of the specification
set slvt_limit 35.0
set chain_limit 400
set start_utilization 56.0
set utilization_tolerance 1.0
set sync_first_stage *sync.stage1*

source checks/findings.tcl

# layout
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) {*}$::env(CHECK_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
proc um {value} {
    $::block dbuToMicrons $value
}

# Physical-only cells (fill, decap, taps) have no signal pin, so they are not counted as cells.
proc is_logic_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            return 1
        }
    }
    return 0
}

# slvt share
if {$part eq "slvt"} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_logic_cell $master]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        finding "no cells in $def_file"
        result "$level has no cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    if {$share > $slvt_limit} {
        finding [format "%d of %d cells of %s are SLVT (%.1f%%), over %.0f%%" $slvt $cells $level $share $slvt_limit]
    }
    result [format "%s: %d of %d cells SLVT (%.1f%%, at most %.0f%%)" $level $slvt $cells $share $slvt_limit]
}

# start utilization
# The core is the box around the rows and the macros, because a DEF holds no core and the rows stop
# at the SRAMs. The start figure takes the cell area of the synthesized netlist, which has no scan
# flops, buffers or clock tree yet.
if {$part eq "utilization"} {
    set boxes {}
    set macro_area 0.0
    set placed_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            lappend boxes [$inst getBBox]
            set macro_area [expr {$macro_area + $area}]
        } elseif {[is_logic_cell $master] || [string match TAPCELL* [$master getName]]} {
            set placed_area [expr {$placed_area + $area}]
        }
    }
    foreach row [$block getRows] {
        lappend boxes [$row getBBox]
    }
    if {[llength $boxes] == 0} {
        finding "$def_file has no rows"
        result "$level has no core"
    }
    set core_width [um [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]}]]
    set core_height [um [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] - [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]}]]
    set core_area [expr {$core_width * $core_height}]

    # cell area of the synthesized netlist, instance by instance from the LEF sizes
    set channel [open $::env(CHECK_SYNTH)]
    set synth_area 0.0
    set synth_cells 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> cell]} continue
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || [$master isBlock]} continue
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr synth_cells
    }
    close $channel
    if {$synth_cells == 0} {
        finding "no cells of the kit in $::env(CHECK_SYNTH)"
        result "$level has no synthesized cells"
    }

    set start [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
    set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
    if {abs($start - $start_utilization) > $utilization_tolerance} {
        finding [format "%s starts at %.1f%% (%.1f um2 of synthesized cells and %.1f um2 of macros over %.1f um2), not %.0f%%" \
                     $level $start $synth_area $macro_area $core_area $start_utilization]
    }
    result [format "%s: core %.2f x %.2f um, start %.1f%% (target %.0f%%), placed %.1f%%" \
                $level $core_width $core_height $start $start_utilization $placed]
}

# scan chains
# Each chain is followed from its scan input through SI pins, buffers, inverters and, at the top,
# through a bank's own chain, to a scan output. A bank's chains come from its own run of this check.
proc is_flop {master} {
    regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return unclocked
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [clock_root [$inst findITerm A]]
        }
        if {[string match ICG* $master]} {
            return [clock_root [$inst findITerm CLK]]
        }
        return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    return unclocked
}

# the loads that a chain net reaches through buffers and inverters: SI pins, scan inputs of blocks, scan outputs
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                lappend loads [list block $iterm]
            }
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads [list flop $iterm]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[chain_loads $out]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [list port $bterm]
        }
    }
    return $loads
}

if {$part eq "chains"} {
    set bank_chains [dict create]
    if {$::env(CHECK_BANK_CHAINS) ne ""} {
        set channel [open $::env(CHECK_BANK_CHAINS)]
        while {[gets $channel line] >= 0} {
            lassign [split $line \t] in_port out_port domain length
            dict set bank_chains $in_port [list $out_port $length]
        }
        close $channel
    }

    set traced [open $::env(CHECK_OUT) w]
    set on_chain [dict create]
    set chains {}
    set scan_inputs {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            lappend scan_inputs [list [$bterm getName] $bterm]
        }
    }
    foreach entry [lsort -dictionary -index 0 $scan_inputs] {
        lassign $entry port bterm
        set net [$bterm getNet]
        set length 0
        set domains {}
        set last ""
        set end ""
        while {$net ne "NULL"} {
            set loads [chain_loads $net]
            if {[llength $loads] != 1} {
                finding "chain from $port has [llength $loads] loads at net [$net getName]"
                break
            }
            lassign [lindex $loads 0] kind load
            if {$kind eq "port"} {
                set end [$load getName]
                break
            }
            set inst [$load getInst]
            if {$kind eq "block"} {
                set pin [[$load getMTerm] getName]
                if {![dict exists $bank_chains $pin]} {
                    finding "chain from $port enters [$inst getName]/$pin, which has no chain of its own"
                    break
                }
                lassign [dict get $bank_chains $pin] out_pin bank_length
                incr length $bank_length
                lappend domains [clock_root [$inst findITerm core_clk]]
                set last "[$inst getName]/$out_pin"
                set net [[$inst findITerm $out_pin] getNet]
                continue
            }
            if {[dict exists $on_chain [$inst getName]]} {
                finding "chain from $port loops at [$inst getName]"
                break
            }
            dict set on_chain [$inst getName] $port
            lappend domains [clock_root [$inst findITerm CLK]]
            set last [$inst getName]
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {$end eq ""} {
            finding "chain from $port reaches no scan output"
            continue
        }
        set domains [lsort -unique $domains]
        if {$length == 0} {
            finding "$port reaches $end through no flop"
        }
        if {$length > $chain_limit} {
            finding "chain $port holds $length flops, over $chain_limit"
        }
        if {[llength $domains] != 1} {
            finding "chain $port holds the clock domains $domains"
        }
        if {[string match $sync_first_stage $last]} {
            finding "chain $port ends on the synchronizer stage $last"
        }
        puts $traced [join [list $port $end [lindex $domains 0] $length] \t]
        lappend chains [list $port $end $domains $length]
    }
    close $traced

    # every flop on a chain
    # The PLL control registers on ref_clk are the one exception: they stay off the chains, so that
    # shift never toggles a PLL pin.
    set flops 0
    set unchained 0
    set kept_off {}
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]]} continue
        incr flops
        set name [$inst getName]
        if {[string match u_pll_control.* $name]} {
            if {[dict exists $on_chain $name]} {
                finding "PLL control register $name is on a scan chain"
            }
            lappend kept_off $name
            continue
        }
        if {![dict exists $on_chain $name] && [incr unchained] <= 5} {
            finding "flop $name ([[$inst getMaster] getName]) is on no scan chain"
        }
    }
    foreach name [lsort $kept_off] {
        puts "kept off the chains (PLL control register on ref_clk): $name"
    }
    if {$unchained > 5} {
        finding "[expr {$unchained - 5}] more flops are on no chain"
    }

    # the chain list that the scan shift simulation reads
    set listed [dict create]
    set channel [open $::env(CHECK_CHAINS)]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] in_port out_port domain length
        dict set listed $in_port [list $out_port $length]
    }
    close $channel
    foreach chain $chains {
        lassign $chain port end domains length
        if {![dict exists $listed $port]} {
            finding "chain $port is not in $::env(CHECK_CHAINS)"
        } elseif {[dict get $listed $port] ne [list $end $length]} {
            finding "chain $port ends on $end after $length flops, $::env(CHECK_CHAINS) has [dict get $listed $port]"
        }
    }
    if {[dict size $listed] != [llength $chains]} {
        finding "[dict size $listed] chains are listed in $::env(CHECK_CHAINS), [llength $chains] are traced"
    }

    set lengths [lmap chain $chains { lindex $chain 3 }]
    set clocks [lsort -unique [concat {*}[lmap chain $chains { lindex $chain 2 }]]]
    if {[llength $chains] == 0} {
        finding "no scan chains in $def_file"
        result "$level has no chains"
    }
    result [format "%s: %d chains of %d to %d flops (at most %d), clocks %s, %d flops on no chain, %d PLL control registers kept off" \
                $level [llength $chains] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
                $chain_limit [join $clocks ", "] $unchained [llength $kept_off]]
}

error "unknown part $part"
