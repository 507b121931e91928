set level $::env(CHECK_LEVEL)
set part $::env(CHECK_PART)
set def_file $::env(CHECK_DEF)
set clock_roots $::env(CHECK_CLOCK_ROOTS)
set used_file $::env(CHECK_SPARES_USED)

# targets of the specification
set distance_limit 18.0
set mix {
    inverter {INVx* 1}
    buffer {BUFx* 1}
    delay {HB* 1}
    NAND2 {NAND2* 1}
    NOR2 {NOR2* 1}
    AOI {AOI* 1}
    OAI {OAI* 1}
    XOR2 {XOR2* 1}
    flop {SDFH* 2}
}

# Where an island's reach meets no logic region of the top, it holds the channel mix: exactly these
# cells besides its tie, two buffers of two drives and no flop.
set region_reach 18.0
set channel_mix {
    inverter {INVx* 2}
    buffer {BUFx* 2}
    delay {HB* 1}
    NAND2 {NAND2* 1}
    NOR2 {NOR2* 1}
    AO22 {AO22x* 1}
}
set lane_fences {lane0 lane1 lane2 lane3}
set bank_master rob_bank

# masters of each kind in the spare names
set kind_masters {
    inv INVx* buf BUFx* delay HB* nand2 NAND2* nor2 NOR2* aoi21 AOI21x* aoi22 AOI22x* oai21 OAI21x*
    oai22 OAI22x* ao22 AO22x* xor2 XOR2* flop SDFH* tie TIELO*
}

# The revision bit cells are left out of the distance, because a metal change flips them in place
# without a spare.
set revision_cells *u_revision_bit*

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

proc master_of {inst} {
    [$inst getMaster] getName
}

proc box_area {box} {
    expr {[um [$box getDX]] * [um [$box getDY]]}
}

# spares by island
# Every instance whose name starts with spare must follow the naming, so that no island is missed.
set islands [dict create]
set spare_kind [dict create]
set logic_cells 0
set logic_area 0.0
set spare_area 0.0
set others {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[is_logic_cell $master]} {
        incr logic_cells
        set logic_area [expr {$logic_area + [box_area [$inst getBBox]]}]
    }
    if {![string match spare* $name]} {
        if {[is_logic_cell $master] && ![string match $revision_cells $name]} {
            lappend others $inst
        }
        continue
    }
    if {![regexp {^spare([0-9]{2,})_(?:(inv|buf|delay|nand2|nor2|aoi21|aoi22|oai21|oai22|ao22|xor2|flop)_[0-9]+|(tie))$} \
              $name -> island kind tie]} {
        finding "instance $name does not follow the spare naming"
        continue
    }
    set kind [expr {$tie ne "" ? "tie" : $kind}]
    if {![string match [dict get $kind_masters $kind]_ASAP7_75t_* [$master getName]]} {
        finding "$name is a [$master getName], not a $kind cell"
    }
    dict set spare_kind $name $kind
    dict lappend islands spare$island $inst
    set spare_area [expr {$spare_area + [box_area [$inst getBBox]]}]
}
if {[dict size $islands] == 0} {
    finding "no spare islands in $def_file"
    result "$level has no spares"
}

# distance from every standard cell to the nearest island
# An island is the box around its own spares, and a cell stands at the centre of its box.
if {$part eq "distance"} {
    set boxes [dict create]
    dict for {island insts} $islands {
        set boxes_of [lmap inst $insts { $inst getBBox }]
        dict set boxes $island [list \
            [tcl::mathfunc::min {*}[lmap box $boxes_of { $box xMin }]] \
            [tcl::mathfunc::min {*}[lmap box $boxes_of { $box yMin }]] \
            [tcl::mathfunc::max {*}[lmap box $boxes_of { $box xMax }]] \
            [tcl::mathfunc::max {*}[lmap box $boxes_of { $box yMax }]]]
        lassign [dict get $boxes $island] x_min y_min x_max y_max
        puts [format "%s: %d cells in %.3f x %.3f um at (%.3f, %.3f)" $island [llength $insts] \
                  [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]] [um $x_min] [um $y_min]]
    }
    set farthest 0
    set farthest_cell ""
    set farthest_island ""
    foreach inst $others {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        dict for {island island_box} $boxes {
            lassign $island_box x_min y_min x_max y_max
            set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
            set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set nearest_island $island
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_cell [$inst getName]
            set farthest_island $nearest_island
        }
    }
    set farthest [um $farthest]
    if {$farthest > $distance_limit} {
        finding [format "cell %s is %.3f um from the nearest island %s, over %g um" \
                     $farthest_cell $farthest $farthest_island $distance_limit]
    }
    set spares [dict size $spare_kind]
    result [format "%s: farthest cell %s at %.3f um from island %s (at most %g um), %d islands, %d spare cells (%.2f%% of %d logic cells), %.2f um2 of spares (%.2f%% of %.2f um2 of logic cells)" \
                $level $farthest_cell $farthest $farthest_island $distance_limit [dict size $islands] \
                $spares [expr {100.0 * $spares / $logic_cells}] $logic_cells \
                $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
}

# minimum mix of every island, by master
# A mux joins the mix where a LEF that was read has one.
proc kit_muxes {} {
    set muxes {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match MUX* [$master getName]]} {
                lappend muxes [$master getName]
            }
        }
    }
    if {[llength $muxes] > 0} {
        dict set ::mix mux {MUX* 1}
    }
    expr {[llength $muxes] > 0 ? "mux cells in the LEFs read: [join [lsort -unique $muxes] {, }]" : "no mux cell in the LEFs read"}
}

# full_mix judges one island against the full mix, with its findings under a label, and returns the
# count of each kind.
proc full_mix {island insts label} {
    set masters [lmap inst $insts { master_of $inst }]
    set counts [dict create]
    dict for {kind rule} $::mix {
        lassign $rule pattern least
        set count [llength [lsearch -all $masters $pattern]]
        if {$count < $least} {
            finding "$label has $count $kind cells ($pattern), at least $least needed"
        }
        dict set counts $kind $count
    }
    if {![dict exists $::spare_kind ${island}_tie]} {
        finding "island $island has no tie cell ${island}_tie"
    }
    return $counts
}

proc held_masters {insts} {
    set held [dict create]
    foreach master [lsort [lmap inst $insts { master_of $inst }]] {
        dict incr held $master
    }
    join [lmap {master count} $held { format "%s %d" $master $count }] {, }
}

if {$part eq "mix"} {
    set kit_mux [kit_muxes]
    set fewest [dict create]
    dict for {island insts} $islands {
        dict for {kind count} [full_mix $island $insts "island $island"] {
            if {![dict exists $fewest $kind] || $count < [dict get $fewest $kind]} {
                dict set fewest $kind $count
            }
        }
        puts "$island: [held_masters $insts]"
    }
    result [format "%s: %d islands, fewest in an island %s, %s" $level [dict size $islands] \
                [join [lmap {kind count} $fewest { format "%s %d" $kind $count }] {, }] $kit_mux]
}

# mix by region
# At the top, an island whose reach from the centre of its box meets the spine or a lane fence keeps
# the full mix, and every other island holds the channel mix. The spine is the x span between the
# west banks' east edges and the east banks' west edges over the height of the rows. In the bank
# every island stands among the bank's logic and keeps the full mix.
proc logic_regions {} {
    set block $::block
    set regions {}
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set west {}
    set east {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::bank_master} continue
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {
            lappend west [$box xMax]
        } else {
            lappend east [$box xMin]
        }
    }
    set rows [lmap row [$block getRows] { $row getBBox }]
    if {[llength $west] == 0 || [llength $east] == 0} {
        finding "$::def_file has no $::bank_master instances on both sides of the spine"
    } elseif {[llength $rows] == 0} {
        finding "$::def_file has no rows"
    } else {
        lappend regions "the spine" [list [tcl::mathfunc::max {*}$west] [tcl::mathfunc::min {*}[lmap box $rows { $box yMin }]] \
                                   [tcl::mathfunc::min {*}$east] [tcl::mathfunc::max {*}[lmap box $rows { $box yMax }]]]
    }
    foreach name $::lane_fences {
        set region [$block findRegion $name]
        set boxes [expr {$region eq "NULL" ? {} : [$region getBoundaries]}]
        if {[llength $boxes] == 0} {
            finding "the lane fence $name is not in $::def_file"
        }
        foreach box $boxes {
            lappend regions "the lane fence $name" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $regions
}

proc is_flop {master} {
    regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master
}

# one island against the channel mix
proc channel_mix {island insts} {
    set masters [lmap inst $insts { expr {[dict get $::spare_kind [$inst getName]] eq "tie" ? [continue] : [master_of $inst]} }]
    set flops [lmap master $masters { expr {[is_flop $master] ? $master : [continue]} }]
    if {[llength $flops] > 0} {
        finding "channel island $island has [llength $flops] flop cells ([join [lsort -unique $flops] {, }]), the channel mix has none"
    }
    set known {}
    dict for {kind rule} $::channel_mix {
        lassign $rule pattern wanted
        set matched [lsearch -all -inline $masters $pattern]
        if {[llength $matched] != $wanted} {
            finding "channel island $island has [llength $matched] $kind cells ($pattern), the channel mix has $wanted"
        }
        lappend known {*}$matched
    }
    set buffers [lsearch -all -inline $masters [lindex [dict get $::channel_mix buffer] 0]]
    if {[llength $buffers] == 2 && [lindex $buffers 0] eq [lindex $buffers 1]} {
        finding "channel island $island has two [lindex $buffers 0], not buffers of two drives"
    }
    foreach master [lsort -unique $masters] {
        if {$master ni $known && ![is_flop $master]} {
            finding "channel island $island holds $master, which is not in the channel mix"
        }
    }
    if {![dict exists $::spare_kind ${island}_tie]} {
        finding "island $island has no tie cell ${island}_tie"
    }
}

if {$part eq "region"} {
    set kit_mux [kit_muxes]
    set earlier $findings
    set regions [expr {$level eq "rob_top" ? [logic_regions] : {}}]
    if {$findings > $earlier} {
        result "$level lacks the banks, rows or lane fences that the regions are taken from"
    }
    set reach [$block micronsToDbu $region_reach]
    set full 0
    set channel 0
    set reached_by [dict create]
    dict for {island insts} $islands {
        set boxes_of [lmap inst $insts { $inst getBBox }]
        set x [expr {([tcl::mathfunc::min {*}[lmap box $boxes_of { $box xMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes_of { $box xMax }]]) / 2.0}]
        set y [expr {([tcl::mathfunc::min {*}[lmap box $boxes_of { $box yMin }]] + [tcl::mathfunc::max {*}[lmap box $boxes_of { $box yMax }]]) / 2.0}]
        set reached {}
        set nearest ""
        foreach {name box} $regions {
            lassign $box x0 y0 x1 y1
            set distance [expr {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1))}]
            if {$distance <= $reach} {
                lappend reached $name
            }
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $name $distance]
            }
        }
        set reached [lsort -unique $reached]
        if {$level ne "rob_top"} {
            set reached [list "the bank's logic"]
        }
        foreach name $reached {
            dict incr reached_by $name
        }
        if {[llength $reached] > 0} {
            incr full
            full_mix $island $insts "island $island (reaching [join $reached {, }])"
            set mix_name full
        } else {
            incr channel
            channel_mix $island $insts
            set mix_name channel
        }
        set from [expr {$nearest eq "" ? "" : [format ", %.3f um from %s" [um [lindex $nearest 1]] [lindex $nearest 0]]}]
        puts [format "%s: centre (%.3f, %.3f)%s, %s mix: %s" $island [um $x] [um $y] $from $mix_name [held_masters $insts]]
    }
    if {$level eq "rob_top"} {
        lassign [lindex $regions 1] x0 y0 x1 y1
        set geometry [format "spine from x = %.3f to %.3f um, lane fences %s" [um $x0] [um $x1] [join $lane_fences {, }]]
    } else {
        set geometry "every island in the bank"
    }
    set spares [dict size $spare_kind]
    result [format "%s: %d islands, %d of the full mix (%s) and %d of the channel mix, reach %g um, %s, %s, %d spare cells (%.2f%% of %d logic cells), %.2f um2 of spares (%.2f%% of %.2f um2 of logic cells)" \
                $level [dict size $islands] $full \
                [join [lmap {name count} $reached_by { format "%d reaching %s" $count $name }] {, }] \
                $channel $region_reach $geometry $kit_mux $spares [expr {100.0 * $spares / $logic_cells}] $logic_cells \
                $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area]
}

# tie nets and open outputs
# A net is a tie net when a tie cell drives it and nothing else does.
proc is_tie_net {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return 0
    }
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [master_of [$iterm getInst]] : [continue]} }]
    expr {[llength $drivers] == 1 && [regexp {^TIE(LO|HI)} [lindex $drivers 0]]}
}

proc other_pins {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    expr {[$net getITermCount] - 1 + [llength [$net getBTerms]]}
}

if {$part eq "ties"} {
    set used [dict create]
    if {$used_file ne ""} {
        set channel [open $used_file]
        while {[gets $channel line] >= 0} {
            set name [string trim $line]
            if {$name eq ""} continue
            if {![dict exists $spare_kind $name] || [dict get $spare_kind $name] eq "tie"} {
                finding "$used_file names $name, which is no spare gate or flop of $def_file"
                continue
            }
            dict set used $name 1
        }
        close $channel
    }
    set gates 0
    set flops 0
    dict for {name kind} $spare_kind {
        if {$kind eq "tie"} continue
        set inst [$block findInst $name]
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            } elseif {[$iterm isOutputSignal]} {
                lappend outputs $iterm
            }
        }
        if {$kind eq "flop"} {
            incr flops
            set tied [list [$inst findITerm D]]
        } else {
            incr gates
            set tied $inputs
        }
        if {[dict exists $used $name]} {
            foreach iterm $inputs {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm getNet] eq "NULL"} {
                    finding "input $pin of the used spare $name has no net"
                } elseif {[is_tie_net [$iterm getNet]]} {
                    finding "input $pin of the used spare $name is still on the tie net [[$iterm getNet] getName]"
                }
            }
            foreach iterm $outputs {
                if {[other_pins $iterm] == 0} {
                    finding "output [[$iterm getMTerm] getName] of the used spare $name drives no pin"
                }
            }
            continue
        }
        foreach iterm $tied {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getNet] eq "NULL"} {
                finding "input $pin of $name has no net"
            } elseif {![is_tie_net [$iterm getNet]]} {
                finding "input $pin of $name is on [[$iterm getNet] getName], which no tie cell alone drives"
            }
        }
        if {$kind ne "flop"} {
            foreach iterm $outputs {
                if {[other_pins $iterm] > 0} {
                    finding "output [[$iterm getMTerm] getName] of $name is on [[$iterm getNet] getName], which has [expr {[other_pins $iterm] + 1}] pins"
                }
            }
        }
    }
    result [format "%s: %d spare gates and %d spare flops, %d of them used" $level $gates $flops [dict size $used]]
}

# clock, scan enable and chains of the spare flops
# The clock is traced from the flop through buffers, inverters and clock gates until it reaches a
# port or an instance pin that CHECK_CLOCK_ROOTS names, and the scan enable through buffers and
# inverters to scan_en. The repair buffers these trees with inverter pairs, so an even number of
# inverters is accepted. At the top the core clock starts at the PLL's output, not at a port.
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return [list none ""]
}

proc pin_name {iterm} {
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

# trace follows a net back through cells whose masters match a pattern, and returns whether it
# reached one of the roots, the root or what stopped it, and the number of inverters passed.
proc trace {net cells roots} {
    set inverters 0
    for {set depth 0} {$depth < 100} {incr depth} {
        lassign [driver_of $net] kind source
        if {$kind eq "none"} {
            return [list 0 "undriven net [$net getName]" $inverters]
        }
        set name [expr {$kind eq "port" ? $source : [pin_name $source]}]
        if {$name in $roots} {
            return [list 1 $name $inverters]
        }
        if {$kind eq "port"} {
            return [list 0 "port $name" $inverters]
        }
        set inst [$source getInst]
        set master [master_of $inst]
        if {![regexp "^($cells)" $master]} {
            return [list 0 "$name ($master)" $inverters]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inverters
        }
        set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        set net [$input getNet]
        if {$net eq "NULL"} {
            return [list 0 "[pin_name $input] with no net" $inverters]
        }
    }
    return [list 0 "a loop at [$net getName]" $inverters]
}

# the SI pins, block scan inputs and scan outputs that a chain net reaches through buffers and inverters
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[string match scan_in* $pin]} {
                lappend loads [list block $iterm]
            }
        } elseif {$pin eq "SI"} {
            lappend loads [list flop $iterm]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]]} {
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

if {$part eq "flops"} {
    set spare_flops [lmap {name kind} $spare_kind { expr {$kind eq "flop" ? $name : [continue]} }]
    if {[llength $spare_flops] == 0} {
        finding "no spare flops in $def_file"
    }

    # clock and scan enable
    foreach name $spare_flops {
        set inst [$block findInst $name]
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            finding "CLK of $name has no net"
        } else {
            lassign [driver_of $clock_net] kind source
            if {$kind ne "pin" || ![regexp {^(BUF|INV|CKINV|ICG)} [master_of [$source getInst]]]} {
                set by [expr {$kind eq "pin" ? "[pin_name $source] ([master_of [$source getInst]])" : "$kind $source"}]
                finding "CLK of $name is on [$clock_net getName], driven by $by, not by a clock-tree cell"
            } else {
                lassign [trace $clock_net {BUF|INV|CKINV|ICG} $clock_roots] reached root inverters
                if {!$reached} {
                    finding "CLK of $name traces back to $root, not to [join $clock_roots { or }]"
                } elseif {$inverters % 2} {
                    finding "CLK of $name reaches $root through an odd number of inverters ($inverters)"
                }
            }
        }
        set enable_net [[$inst findITerm SE] getNet]
        if {$enable_net eq "NULL"} {
            finding "SE of $name has no net"
        } else {
            lassign [trace $enable_net {BUF|HB|INV} scan_en] reached root inverters
            if {!$reached} {
                finding "SE of $name traces back to $root, not to scan_en"
            } elseif {$inverters % 2} {
                finding "SE of $name reaches scan_en through an odd number of inverters ($inverters)"
            }
        }
    }

    # chains from every scan input to a scan output
    # A chain that enters a block's scan_in[N] leaves it at the same block's scan_out[N], as the
    # bank's flow stitches them.
    set on_chain [dict create]
    set chains 0
    set scan_inputs [lmap bterm [$block getBTerms] { expr {[string match scan_in* [$bterm getName]] ? $bterm : [continue]} }]
    foreach bterm $scan_inputs {
        set port [$bterm getName]
        set net [$bterm getNet]
        set flops {}
        set end ""
        set visited [dict create]
        while {$net ne "NULL"} {
            if {[dict exists $visited [$net getName]]} {
                finding "chain from $port loops at net [$net getName]"
                break
            }
            dict set visited [$net getName] 1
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
                set out [$inst findITerm [regsub {^scan_in} [[$load getMTerm] getName] scan_out]]
                set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
                continue
            }
            lappend flops [$inst getName]
            set output [$inst findITerm QN]
            if {$output eq "NULL"} {
                finding "chain from $port reaches [$inst getName], which has no QN pin"
                break
            }
            set net [$output getNet]
        }
        if {$end eq ""} {
            finding "chain from $port reaches no scan output"
            continue
        }
        incr chains
        foreach flop $flops {
            dict set on_chain $flop $port
        }
    }
    set chained 0
    foreach name $spare_flops {
        if {[dict exists $on_chain $name]} {
            incr chained
        } else {
            finding "spare flop $name is on no scan chain"
        }
    }
    result [format "%s: %d spare flops, clock roots %s, %d of them on the %d chains traced" \
                $level [llength $spare_flops] [join $clock_roots {, }] $chained $chains]
}

error "unknown part $part"
