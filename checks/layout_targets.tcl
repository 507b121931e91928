set level $::env(CHECK_LEVEL)
set part $::env(CHECK_PART)
set def_file $::env(CHECK_DEF)

# targets of the specification
set slvt_limit 35.0
set chain_limit 400
set start_utilization $::env(CHECK_START_UTILIZATION)
set utilization_tolerance 1.0
set sync_first_stage *sync.stage1*
set channel_limit 12.0
set spine_width 50.0
set site_width 0.054
set chain_count $::env(CHECK_CHAIN_COUNT)
set fixed_pin_edges [dict create rob_bank {east} rob_top {west east}]
set pin_place_tolerance 0.001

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

# cell area of a synthesized netlist, instance by instance from the LEF sizes
proc synth_area {file} {
    set area 0.0
    set cells 0
    if {[catch {open $file} channel]} {
        finding "the synthesized netlist $file cannot be read"
        return [list $area $cells]
    }
    while {[gets $channel line] >= 0} {
        if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> cell]} continue
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || [$master isBlock]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr cells
    }
    close $channel
    if {$cells == 0} {
        finding "no cells of the kit in $file"
    }
    return [list $area $cells]
}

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

    lassign [synth_area $::env(CHECK_SYNTH)] synth_area synth_cells
    if {$synth_cells == 0} {
        result "$level has no synthesized cells"
    }

    set start [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
    set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
    if {abs($start - $start_utilization) > $utilization_tolerance} {
        finding [format "%s starts at %.1f%% (%.1f um2 of synthesized cells and %.1f um2 of macros over %.1f um2), not %g%%" \
                     $level $start $synth_area $macro_area $core_area $start_utilization]
    }

    # A product whose outline was fixed by an earlier netlist is judged on that netlist. Its own
    # synthesis is measured in the same core and printed beside it, not judged.
    if {![info exists ::env(CHECK_OWN_SYNTH)] || $::env(CHECK_OWN_SYNTH) eq ""} {
        result [format "%s: core %.2f x %.2f um, start %.1f%% (target %g%%), placed %.1f%%" \
                    $level $core_width $core_height $start $start_utilization $placed]
    }
    lassign [synth_area $::env(CHECK_OWN_SYNTH)] own_area own_cells
    set own_start [expr {$own_cells == 0 ? "unknown" : [format %.1f%% [expr {100.0 * ($own_area + $macro_area) / $core_area}]]}]
    result [format "%s: core %.2f x %.2f um, start %.1f%% of %s (target %g%%), start %s of its own synthesis %s (not judged, because the outline was fixed for the first netlist), placed %.1f%%" \
                $level $core_width $core_height $start $::env(CHECK_SYNTH) $start_utilization \
                $own_start $::env(CHECK_OWN_SYNTH) $placed]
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
    set count_target ""
    if {$chain_count ne ""} {
        if {[llength $chains] != $chain_count} {
            finding "$level has [llength $chains] chains, not $chain_count"
        }
        set count_target " (target $chain_count)"
    }
    result [format "%s: %d chains%s of %d to %d flops (at most %d), clocks %s, %d flops on no chain, %d PLL control registers kept off" \
                $level [llength $chains] $count_target [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
                $chain_limit [join $clocks ", "] $unchained [llength $kept_off]]
}

# channels around the banks
# Each bank lies in one corner of the die. Its channels to the two die edges beside it, the middle
# channel between the two banks of a side and the spine between the sides are taken from the placed
# bank outlines.
if {$part eq "channels"} {
    set die [$block getDieArea]
    set die_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set die_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set corners [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "rob_bank"} continue
        set box [$inst getBBox]
        set side [expr {([$box xMin] + [$box xMax]) / 2 < $die_x ? "west" : "east"}]
        set row [expr {([$box yMin] + [$box yMax]) / 2 < $die_y ? "south" : "north"}]
        if {[dict exists $corners $row $side]} {
            finding "[$inst getName] and [lindex [dict get $corners $row $side] 0] are both in the $row-$side corner"
        }
        dict set corners $row $side [list [$inst getName] $box]
    }
    foreach row {north south} {
        foreach side {west east} {
            if {![dict exists $corners $row $side]} {
                finding "no bank in the $row-$side corner of $def_file"
            }
        }
    }
    if {$findings} {
        result "$level has no bank in each corner"
    }

    set limit [$block micronsToDbu $channel_limit]
    set widths [dict create]
    proc channel {kind name width} {
        dict lappend ::widths $kind $width
        if {$width > $::limit} {
            finding [format "the %s channel at %s is %.3f um, over %g um" $kind $name [um $width] $::channel_limit]
        }
    }
    dict for {row banks} $corners {
        dict for {side bank} $banks {
            lassign $bank name box
            if {$side eq "west"} {
                channel west $name [expr {[$box xMin] - [$die xMin]}]
            } else {
                channel east $name [expr {[$die xMax] - [$box xMax]}]
            }
            if {$row eq "south"} {
                channel south $name [expr {[$box yMin] - [$die yMin]}]
            } else {
                channel north $name [expr {[$die yMax] - [$box yMax]}]
            }
        }
    }
    foreach side {west east} {
        lassign [dict get $corners north $side] north_name north_box
        lassign [dict get $corners south $side] south_name south_box
        channel middle "$south_name and $north_name" [expr {[$north_box yMin] - [$south_box yMax]}]
    }

    # spine, within one site of its width
    set spines {}
    foreach row {north south} {
        lassign [dict get $corners $row west] west_name west_box
        lassign [dict get $corners $row east] east_name east_box
        set spine [expr {[$east_box xMin] - [$west_box xMax]}]
        lappend spines $spine
        if {abs($spine - [$block micronsToDbu $spine_width]) > [$block micronsToDbu $site_width]} {
            finding [format "the spine between %s and %s is %.3f um, not %g um within %g um" \
                         $west_name $east_name [um $spine] $spine_width $site_width]
        }
    }

    set widest {}
    foreach kind {west east south north middle} {
        lappend widest [format "%s %.3f" $kind [um [tcl::mathfunc::max {*}[dict get $widths $kind]]]]
    }
    result [format "%s: widest channels %s um (at most %g), spine %s um (%g within %g)" $level [join $widest ", "] \
                $channel_limit [join [lmap spine $spines { format %.3f [um $spine] }] " and "] $spine_width $site_width]
}

# pin sides and order
# The signal pins of each edge, taken from south to north or from west to east, must be those of the
# level's pin tables in the same order and on the same layers. Supply pins are left out, because the
# tables leave them out. The edges that keep their lengths in every product (the bank's spine edge, the
# top's west and east) must also keep the tables' places, which are given to the nanometre. The places
# on the other edges are only reported.
proc pin_edge {box die} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                  south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge ""
    foreach {name gap} $gaps {
        if {$edge eq "" || $gap < $nearest} {
            set edge $name
            set nearest $gap
        }
    }
    list $edge [expr {$edge in {west east} ? $y : $x}]
}

proc read_pin_table {file} {
    set rows {}
    set fields {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+\* - ``(.+)``\s*$} $line -> name]} {
            set fields [list $name]
        } elseif {[llength $fields] > 0 && [regexp {^\s+- (\S+)\s*$} $line -> value]} {
            lappend fields $value
            if {[llength $fields] == 4} {
                lappend rows $fields
                set fields {}
            }
        }
    }
    close $channel
    if {[llength $fields] > 0} {
        finding "the last row of $file is cut short at [lindex $fields 0]"
    }
    return $rows
}

if {$part eq "pins"} {
    set tables $::env(CHECK_PIN_TABLES)
    set table_edge [dict create]
    set table_order [dict create]
    set table_list [dict create]
    foreach edge {west east south north} {
        set file $tables/${level}_$edge.rst
        if {![file exists $file]} continue
        set rows [read_pin_table $file]
        if {[llength $rows] == 0} {
            finding "no pins in $file"
        }
        foreach fields $rows {
            lassign $fields name layer place order
            if {$order != [dict size [dict filter $table_edge value $edge]] + 1} {
                finding "$file lists $name as pin $order"
            }
            dict set table_edge $name $edge
            dict set table_order $name [list $layer $place]
            dict lappend table_list $edge $name
        }
    }
    if {[dict size $table_edge] == 0} {
        finding "no pin table of $level in $tables"
        result "$level has no pin tables"
    }

    # pins of the layout, by edge and place along it
    set die [$block getDieArea]
    set placed [dict create]
    set layers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
        if {[llength $boxes] == 0} {
            finding "pin $name has no shape"
            continue
        }
        set box [lindex $boxes 0]
        lassign [pin_edge $box $die] edge place
        dict lappend placed $edge [list $place $name]
        dict set layers $name [[$box getTechLayer] getName]
    }

    set counts {}
    set shifts {}
    foreach edge {west east south north} {
        set entries [expr {[dict exists $placed $edge] ? [dict get $placed $edge] : {}}]
        set names [lmap entry [lsort -integer -index 0 [lsort -index 1 $entries]] { lindex $entry 1 }]
        set wanted [expr {[dict exists $table_list $edge] ? [dict get $table_list $edge] : {}}]
        if {[llength $names] == 0 && [llength $wanted] == 0} continue
        foreach name $names {
            if {![dict exists $table_edge $name]} {
                finding "pin $name on the $edge edge is in no pin table of $level"
            } elseif {[dict get $table_edge $name] ne $edge} {
                finding "pin $name is on the $edge edge, the pin tables have it on the [dict get $table_edge $name] edge"
            } elseif {[dict get $layers $name] ne [lindex [dict get $table_order $name] 0]} {
                finding "pin $name is on [dict get $layers $name], the pin tables have it on [lindex [dict get $table_order $name] 0]"
            }
        }
        foreach name $wanted {
            if {[lsearch -exact $names $name] < 0 && [lsearch -exact [dict keys $layers] $name] < 0} {
                finding "pin $name of the $edge edge's table is not in $def_file"
            }
        }

        # order of the pins that both sides put on this edge
        set common_names [lmap name $names { expr {$name in $wanted ? $name : [continue]} }]
        set common_wanted [lmap name $wanted { expr {$name in $names ? $name : [continue]} }]
        set misplaced 0
        foreach name $common_names expected $common_wanted index [lsearch -all $common_names *] {
            if {$name ne $expected && [incr misplaced] <= 5} {
                finding "pin [expr {$index + 1}] of the $edge edge is $name, the pin table has $expected there"
            }
        }
        if {$misplaced > 5} {
            finding "[expr {$misplaced - 5}] more pins of the $edge edge are out of order"
        }

        # places along the edge
        set fixed [expr {$edge in [dict get $fixed_pin_edges $level]}]
        set shift 0.0
        set moved 0
        foreach entry $entries {
            lassign $entry place name
            if {![dict exists $table_order $name]} continue
            set table_place [lindex [dict get $table_order $name] 1]
            set distance [expr {abs([um $place] - $table_place)}]
            set shift [expr {max($shift, $distance)}]
            if {$fixed && $distance > $pin_place_tolerance && [incr moved] <= 5} {
                finding [format "pin %s of the %s edge is at %.3f um, the pin table has %.3f" $name $edge [um $place] $table_place]
            }
        }
        if {$moved > 5} {
            finding "[expr {$moved - 5}] more pins of the $edge edge are off the pin table's places"
        }
        lappend counts "[llength $names] $edge ([join [lsort -unique [lmap name $names { dict get $layers $name }]] {, }])"
        lappend shifts [format "%s %.3f" $edge $shift]
    }
    result [format "%s: signal pins %s, compared with the pin tables in %s, farthest from the tables' places %s um" \
                $level [join $counts ", "] $tables [join $shifts ", "]]
}

error "unknown part $part"
