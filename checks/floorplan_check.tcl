set design $::env(CHECK_DESIGN)
set def_file $::env(CHECK_DEF)
# the bank's settings, and those of another product over them
set settings_files $::env(CHECK_SETTINGS)

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FAIL: $text"
}
proc note {text} {
    puts "ok: $text"
}

# targets of the specification
set targets [dict create \
    rob_bank [dict create utilization 0.56 sram_count 7 pin_edge east pin_layer M4 \
                  top_layer M6 chain_count 16 chain_limit 400] \
    rob_bank_compact [dict create utilization 0.645 sram_count 7 pin_edge east pin_layer M4 \
                  top_layer M6 chain_count 16 chain_limit 400] \
    rob_bank_deep [dict create utilization 0.56 sram_count 11 pin_edge east pin_layer M4 \
                  top_layer M6 chain_count 20 chain_limit 400]]
if {![dict exists $targets $design]} {
    error "no floorplan targets for $design"
}
set target [dict get $targets $design]

# flow settings
set settings [interp create -safe]
foreach settings_file $settings_files {
    $settings invokehidden source $settings_file
}
proc setting {name} {
    if {![$::settings eval [list info exists $name]]} {
        finding "setting $name is missing"
        return ""
    }
    $::settings eval [list set $name]
}

# layout
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set die [$block getDieArea]
proc um {value} {
    $::block dbuToMicrons $value
}
proc is_flop {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

# settings against the targets
if {[setting core_utilization] != [dict get $target utilization]} {
    finding "core utilization is set to [setting core_utilization], the specification fixes [dict get $target utilization]"
}
if {[setting top_layer] ne [dict get $target top_layer]} {
    finding "top routing layer is set to [setting top_layer], the specification allows [dict get $target top_layer]"
}
if {[lindex [split [setting signal_layers] -] end] ne [dict get $target top_layer]
    || [lindex [split [setting clock_layers] -] end] ne [dict get $target top_layer]} {
    finding "routing layers [setting signal_layers] and [setting clock_layers] do not end at [dict get $target top_layer]"
}
if {[setting scan_chain_limit] > [dict get $target chain_limit]} {
    finding "scan chains may hold [setting scan_chain_limit] flops, the specification allows [dict get $target chain_limit]"
}
if {[setting pin_layer] ne [dict get $target pin_layer] || [setting pin_edge] ne [dict get $target pin_edge]} {
    finding "pins are set to [setting pin_layer] on the [setting pin_edge] edge"
}

# utilization
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A DEF holds no core, and its rows stop at the SRAMs, so the core is taken as the box around the
# rows and the SRAMs.
set boxes [lmap row [$block getRows] { $row getBBox }]
lappend boxes {*}[lmap inst $macros { $inst getBBox }]
set core [odb::Rect]
$core init [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set planned [expr {([setting first_synthesis_cell_area] + $macro_area) / $core_area}]
if {abs($planned - [dict get $target utilization]) > 0.01} {
    finding [format "core of %.1f um2 puts the first synthesis at %.1f%%, not %.0f%%" \
                 $core_area [expr {100 * $planned}] [expr {100 * [dict get $target utilization]}]]
} else {
    note [format "core %.1f um2, first synthesis at %.1f%%" $core_area [expr {100 * $planned}]]
}
note [format "placed utilization %.1f%% (cells, taps and macros over the core)" \
          [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# macros
if {[llength $macros] != [dict get $target sram_count]} {
    finding "[llength $macros] macros, the floorplan holds [dict get $target sram_count]"
}
set pin_side [dict create]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding "macro $name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        finding "macro $name is not fixed"
    }
    # the SRAM pins are on the west edge of the LEF, so R0 faces west and MY faces east
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        finding "macro $name stands $orient, not upright"
        continue
    }
    dict set pin_side $name [expr {$orient eq "R0" ? "west" : "east"}]
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            finding "macro $name overlaps [$other getName]"
        }
    }
}
proc role {name} {
    regexp {(window|context|path)[^0-9.]*([0-9]?)} $name -> kind index
    return $kind$index
}
set wanted {context east window0 east window1 east window2 west window3 west path0 east path1 east}
if {$design in {rob_bank rob_bank_compact}} {
    set by_role [dict create]
    foreach inst $macros {
        dict set by_role [role [$inst getName]] $inst
    }
    foreach {role side} $wanted {
        if {![dict exists $by_role $role]} {
            finding "no SRAM in the role $role"
            continue
        }
        set inst [dict get $by_role $role]
        if {[dict get $pin_side [$inst getName]] ne $side} {
            finding "SRAM $role ([$inst getName]) faces [dict get $pin_side [$inst getName]], the floorplan has it face $side"
        }
    }
    if {[dict size $by_role] == 7} {
        set west [lmap role {context window0 window1} { [[dict get $by_role $role] getBBox] xMax }]
        set middle [lmap role {window2 window3} { [[dict get $by_role $role] getBBox] xMin }]
        if {[tcl::mathfunc::max {*}$west] >= [tcl::mathfunc::min {*}$middle]} {
            finding "window SRAMs 2 and 3 do not face window SRAMs 0 and 1 across the datapath"
        }
        foreach window {window2 window3} path {path0 path1} {
            set wbox [[dict get $by_role $window] getBBox]
            set pbox [[dict get $by_role $path] getBBox]
            if {[$pbox xMin] < [$wbox xMax] || [$pbox xMin] - [$wbox xMax] > [$block micronsToDbu 0.3]
                || [$wbox yMin] != [$pbox yMin]} {
                finding "$path does not stand back to back with $window"
            }
        }
    }
}

# window columns of the 3.0 bank
set arranged 0
if {$design eq "rob_bank_deep"} {
    set by_role [dict create]
    foreach inst $macros {
        dict set by_role [role [$inst getName]] $inst
    }
    set missing 0
    foreach {role side} {window0 east window1 east window2 east window3 east window4 west window5 west
                         window6 west window7 west context east path0 east path1 east} {
        if {![dict exists $by_role $role]} {
            finding "no SRAM in the role $role"
            incr missing
            continue
        }
        set name [[dict get $by_role $role] getName]
        if {[dict exists $pin_side $name] && [dict get $pin_side $name] ne $side} {
            finding "SRAM $role ($name) faces [dict get $pin_side $name], the floorplan has it face $side"
        }
    }
    set channel_width [setting window_channel]
    set margins [setting core_margin]
    if {[llength $margins] != 4} {
        finding "core_margin is {$margins}, not four margins"
    } elseif {$missing == 0 && $channel_width ne ""} {
        set arranged 1
    }
}
if {$arranged} {
    lassign $margins bottom top left right
    set sram_width [[[dict get $by_role window0] getMaster] getWidth]
    set sram_height [[[dict get $by_role window0] getMaster] getHeight]

    # The floorplan moves each column right by less than 0.144 um, until its pins lie between the
    # M3 and M5 tracks, so every column and the channel may differ from the plan by that much.
    set track_shift [$block micronsToDbu 0.144]
    set core_west [expr {[$die xMin] + [$block micronsToDbu $left]}]
    set west_x [lmap index {0 1 2 3} { [[dict get $by_role window$index] getBBox] xMin }]
    set east_x [lmap index {4 5 6 7} { [[dict get $by_role window$index] getBBox] xMin }]
    if {[llength [lsort -unique $west_x]] > 1 || [lindex $west_x 0] < $core_west || [lindex $west_x 0] >= $core_west + $track_shift} {
        finding [format "window SRAMs 0 to 3 stand at x %s um, not in one column at the west core edge (%.3f um)" \
                     [join [lmap x $west_x { format %.3f [um $x] }] ", "] [um $core_west]]
    }
    if {[llength [lsort -unique $east_x]] > 1} {
        finding [format "window SRAMs 4 to 7 stand at x %s um, not in one column" \
                     [join [lmap x $east_x { format %.3f [um $x] }] ", "]]
    }
    set channel_west [expr {[tcl::mathfunc::max {*}$west_x] + $sram_width}]
    set channel_east [tcl::mathfunc::min {*}$east_x]
    set channel [expr {$channel_east - $channel_west}]
    if {abs($channel - [$block micronsToDbu $channel_width]) >= $track_shift} {
        finding [format "window channel is %.3f um wide, the floorplan plans %s um" [um $channel] $channel_width]
    }

    # rows
    set grid [$block micronsToDbu 0.048]
    set core_south [expr {[$die yMin] + [$block micronsToDbu $bottom]}]
    set south [expr {($core_south + $grid - 1) / $grid * $grid}]
    foreach index {0 1 2 3 4 5 6 7} {
        set column [expr {$index < 4 ? "west" : "east"}]
        set row [expr {$index < 4 ? $index : 7 - $index}]
        set offset [expr {[[[dict get $by_role window$index] getBBox] yMin] - $south}]
        if {$offset < 0 || $offset % $sram_height != 0} {
            finding [format "window SRAM %d stands at y %.3f um, off the SRAM rows from %.3f um" $index [um [expr {$south + $offset}]] [um $south]]
        } elseif {$offset / $sram_height != $row} {
            finding "window SRAM $index stands in row [expr {$offset / $sram_height}] of the $column column, the floorplan has it in row $row"
        }
    }
    set channel_south $south
    set channel_north [expr {$south + 4 * $sram_height}]
    note [format "window columns at x %.3f and %.3f um from y %.3f um, channel %.3f um" \
              [um [lindex $west_x 0]] [um [lindex $east_x 0]] [um $south] [um $channel]]

    # The context and path SRAMs stand 0.1 um off the window column, the least gap that keeps
    # their obstructions apart, plus the track shift. Abutting SRAMs also pass.
    set back_gap [$block micronsToDbu 0.1]
    set gaps {}
    foreach role {context path0 path1} window {6 5 4} {
        set back [[dict get $by_role $role] getBBox]
        set front [[dict get $by_role window$window] getBBox]
        set gap [expr {[$back xMin] - [$front xMax]}]
        set rise [expr {[$back yMin] - [$front yMin]}]
        if {$rise != 0 || ($gap != 0 && ($gap < $back_gap || $gap >= $back_gap + $track_shift))} {
            finding [format "SRAM %s is not back to back with window SRAM %d: %.3f um behind it and %.3f um above it" \
                         $role $window [um $gap] [um $rise]]
        }
        lappend gaps [format %.3f [um $gap]]
    }
    note "context and path SRAMs [join $gaps {, }] um behind window SRAMs 6, 5 and 4"
}

# X block fence of the 3.0 bank
set fence_kinds [dict create \
    named "cells match x_block_registers but are no registers" \
    unfenced "registers match x_block_registers but are not in the X block fence" \
    unnamed "registers are in the X block fence, but x_block_registers does not name them" \
    foreign "cells other than registers and buffers are in the X block fence" \
    outside "cells of the X block fence stand outside it" \
    intruder "cells stand in the X block fence but are not in it"]
set fence_faults [dict create]
proc fence_finding {kind text} {
    dict incr ::fence_faults $kind
    if {[dict get $::fence_faults $kind] <= 5} {
        finding $text
    }
}
if {$arranged} {
    set fence_size [setting x_block_fence]
    set patterns [setting x_block_registers]
    set regions [lmap region [$block getRegions] { expr {[$region getName] eq "x_block" ? $region : [continue]} }]
    set region [lindex $regions 0]
    if {[llength $regions] != 1} {
        finding "[llength $regions] regions named x_block, the floorplan holds one X block fence"
    } elseif {[llength [$region getBoundaries]] != 1 || [llength [$region getGroups]] != 1} {
        finding "X block fence has [llength [$region getBoundaries]] boxes and [llength [$region getGroups]] groups, not one of each"
    } elseif {[llength $fence_size] == 2 && [llength $patterns] > 0} {
        set fence [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        lassign $fence_size fence_width fence_height
        if {[$fence getDX] != [$block micronsToDbu $fence_width] || [$fence getDY] != [$block micronsToDbu $fence_height]} {
            finding [format "X block fence is %.3f x %.3f um, the floorplan plans %s x %s um" \
                         [um [$fence getDX]] [um [$fence getDY]] $fence_width $fence_height]
        }
        set fence_text [format "(%.3f %.3f %.3f %.3f)" [um [$fence xMin]] [um [$fence yMin]] [um [$fence xMax]] [um [$fence yMax]]]
        if {[$fence xMin] < $channel_west || [$fence xMax] > $channel_east
            || [$fence yMin] < $channel_south || [$fence yMax] > $channel_north} {
            finding [format "X block fence %s um is not inside the window channel (%.3f %.3f %.3f %.3f) um" $fence_text \
                         [um $channel_west] [um $channel_south] [um $channel_east] [um $channel_north]]
        }

        # The floorplan snaps the fence to sites and rows, so its centre may lie half a site and half
        # a row off the middle of the channel.
        set site [[lindex [$block getRows] 0] getSite]
        set off_x [expr {[$fence xMin] + [$fence xMax] - $channel_west - $channel_east}]
        set off_y [expr {[$fence yMin] + [$fence yMax] - $channel_south - $channel_north}]
        if {abs($off_x) > [$site getWidth] || abs($off_y) > [$site getHeight]} {
            finding [format "X block fence centre is %.3f um in x and %.3f um in y off the middle of the channel" \
                         [um [expr {$off_x / 2.0}]] [um [expr {$off_y / 2.0}]]]
        }

        # Buffers that placement inserts on the nets of fenced registers join the fence, so the fence
        # holds buffers and inverters besides its registers.
        set registers 0
        set buffers 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set named 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set named 1
                    break
                }
            }
            set fenced [expr {[$inst getGroup] eq $group}]
            set box [$inst getBBox]
            if {$named && ![is_flop $inst]} {
                fence_finding named "cell $name ($master) matches x_block_registers but is no register"
            } elseif {$named && !$fenced} {
                fence_finding unfenced "register $name matches x_block_registers but is not in the X block fence"
            } elseif {$fenced && [is_flop $inst] && !$named} {
                fence_finding unnamed "register $name is in the X block fence, but x_block_registers does not name it"
            } elseif {$fenced && ![is_flop $inst] && ![regexp {^(BUF|INV|HB)} $master]} {
                fence_finding foreign "cell $name ($master) is in the X block fence, which holds registers and their buffers"
            }
            if {$fenced} {
                if {[is_flop $inst]} { incr registers } else { incr buffers }
                if {[$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
                    fence_finding outside "cell $name of the X block fence stands outside it"
                }
            } elseif {[$inst getPlacementStatus] eq "PLACED" && [$box xMin] < [$fence xMax] && [$fence xMin] < [$box xMax]
                      && [$box yMin] < [$fence yMax] && [$fence yMin] < [$box yMax]} {
                fence_finding intruder "cell $name stands in the X block fence but is not in it"
            }
        }
        dict for {kind count} $fence_faults {
            if {$count > 5} {
                finding "[expr {$count - 5}] more [dict get $fence_kinds $kind]"
            }
        }
        note [format "X block fence %.3f x %.3f um at %s um, %.3f um in x and %.3f um in y off the middle of the channel, %d registers and %d buffers" \
                  [um [$fence getDX]] [um [$fence getDY]] $fence_text [um [expr {$off_x / 2.0}]] [um [expr {$off_y / 2.0}]] $registers $buffers]
    } else {
        finding "x_block_fence is {$fence_size} and x_block_registers {$patterns}, not a width and height and a list of patterns"
    }
}

# keep-outs
set halo_x [$block micronsToDbu [setting sram_pin_keepout]]
set halo_y [$block micronsToDbu [setting sram_halo]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo_x && [$mbox xMin] - $halo_x < [$box xMax]
            && [$box yMin] < [$mbox yMax] + $halo_y && [$mbox yMin] - $halo_y < [$box yMax]} {
            finding "cell [$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# pins
set pin_faults 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set edge ""
            if {[$box xMax] == [$die xMax]} { set edge east }
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box yMax] == [$die yMax]} { set edge north }
            if {[$box yMin] == [$die yMin]} { set edge south }
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            set on_track [expr {($centre - [$block micronsToDbu 0.012]) % [$block micronsToDbu 0.048] == 0}]
            if {$layer ne [dict get $target pin_layer] || $edge ne [dict get $target pin_edge] || !$on_track} {
                if {[incr pin_faults] <= 10} {
                    finding "pin [$bterm getName] is on $layer at the [expr {$edge eq "" ? "inside" : $edge}] edge[expr {$on_track ? "" : ", off the M4 tracks"}]"
                }
            }
        }
    }
}
if {$pin_faults > 10} {
    finding "[expr {$pin_faults - 10}] more pins are misplaced"
}

# wires above the top layer
set top_level [[[$block getTech] findLayer [dict get $target top_layer]] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                finding "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                finding "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}

# scan chains
# the SI pins and output ports that a net reaches through buffers and inverters, as {pins ports}
proc chain_ends {net} {
    set pins {}
    set ports {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend pins $iterm
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lassign [chain_ends $out] more_pins more_ports
                lappend pins {*}$more_pins
                lappend ports {*}$more_ports
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports $bterm
        }
    }
    return [list $pins $ports]
}
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return unclocked }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} { return [clock_root [$inst findITerm A]] }
        if {[string match ICG* $master]} { return [clock_root [$inst findITerm CLK]] }
        return [$inst getName]
    }
    return unclocked
}
set on_chain [dict create]
set chains 0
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
    while {$net ne "NULL"} {
        lassign [chain_ends $net] pins ports
        if {[llength $pins] > 1} {
            finding "chain from $port forks at [$net getName]"
            break
        }
        if {[llength $pins] == 0} {
            if {[llength $ports] == 0} {
                finding "chain from $port ends on [$net getName] without a scan output"
            } elseif {$length > 0} {
                incr chains
                set limit [expr {min([dict get $target chain_limit], [setting scan_chain_limit])}]
                set domains [lsort -unique $domains]
                if {$length > $limit} {
                    finding "chain $port holds $length flops, over $limit"
                }
                if {[llength $domains] > 1} {
                    finding "chain $port holds the clock domains $domains"
                }
                if {[string match [setting sync_first_stage] $last]} {
                    finding "chain $port ends on the synchronizer stage $last"
                }
                note "chain $port to [[lindex $ports 0] getName]: $length flops, clock $domains"
            }
            break
        }
        set inst [[lindex $pins 0] getInst]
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
}
set flops 0
set unchained 0
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        incr flops
        if {![dict exists $on_chain [$inst getName]] && [incr unchained] <= 5} {
            finding "flop [$inst getName] ([[$inst getMaster] getName]) is on no scan chain"
        }
    }
}
if {$chains != [dict get $target chain_count]} {
    finding "$chains scan chains, the design has [dict get $target chain_count] scan ports"
}
note "$flops flops, [dict size $on_chain] on $chains chains"

if {[llength $findings]} {
    puts "FLOORPLAN CHECK FAILED: [llength $findings] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
