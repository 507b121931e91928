# spare islands
# Islands are chosen by distance: every point of a row lies within spare_reach of an island's centre,
# taken greedily from candidate centres on the same grid as the points. A row is where standard cells
# can stand, so the rows alone say which areas need islands.

proc row_points {step} {
    set block [ord::get_db_block]
    set points {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
        set x0 [$block dbuToMicrons [$box xMin]]
        set x1 [$block dbuToMicrons [$box xMax]]
        for {set x [expr {$step * ceil($x0 / $step)}]} {$x <= $x1} {set x [expr {$x + $step}]} {
            dict set points [expr {int(round($x / $step))}],[expr {int(round($y / $step))}] 1
        }
    }
    return [dict keys $points]
}

# the row points within margin of a logic cell of the first placement
proc cell_points {points step margin} {
    set block [ord::get_db_block]
    set span [expr {int(ceil($margin / $step))}]
    set near [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set i [expr {int(round([$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] / $step))}]
        set j [expr {int(round([$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]] / $step))}]
        for {set di -$span} {$di <= $span} {incr di} {
            for {set dj -$span} {$dj <= $span} {incr dj} {
                dict set near [expr {$i + $di}],[expr {$j + $dj}] 1
            }
        }
    }
    return [lmap point $points { expr {[dict exists $near $point] ? $point : [continue]} }]
}

proc island_centres {step reach} {
    set points [row_points $step]
    if {[info exists ::spare_cell_margin]} {
        set points [cell_points $points $step $::spare_cell_margin]
    }
    set span [expr {int(floor($reach / $step))}]
    set reach2 [expr {($reach / $step) ** 2}]

    # the points that each candidate reaches
    set known [dict create]
    foreach point $points {
        dict set known $point 1
    }
    set reaches [dict create]
    foreach point $points {
        lassign [split $point ,] i j
        set list {}
        for {set di -$span} {$di <= $span} {incr di} {
            for {set dj -$span} {$dj <= $span} {incr dj} {
                if {$di * $di + $dj * $dj > $reach2} continue
                set other [expr {$i + $di}],[expr {$j + $dj}]
                if {[dict exists $known $other]} {
                    lappend list $other
                }
            }
        }
        dict set reaches $point $list
    }

    # Centres keep clear of the macros named in spare_clearance, whose pins need the room.
    set candidates {}
    set clear [clearance_boxes]
    foreach point [lsort $points] {
        lassign [split $point ,] i j
        set x [expr {$i * $step}]
        set y [expr {$j * $step}]
        set free 1
        foreach box $clear {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend candidates $point
        }
    }

    # greedy cover, ties broken by position so that a run repeats exactly
    set open $known
    set chosen {}
    while {[dict size $open] > 0} {
        set best {}
        set best_count 0
        foreach point $candidates {
            set count 0
            foreach other [dict get $reaches $point] {
                if {[dict exists $open $other]} {
                    incr count
                }
            }
            if {$count > $best_count} {
                set best $point
                set best_count $count
            }
        }
        if {$best eq {}} {
            error "[dict size $open] row points are out of reach of every allowed island centre"
        }
        foreach other [dict get $reaches $best] {
            dict unset open $other
        }
        lappend chosen $best
    }

    # an island that the others cover goes, the last chosen first
    set count [dict create]
    foreach centre $chosen {
        foreach other [dict get $reaches $centre] {
            dict incr count $other
        }
    }
    set kept {}
    foreach centre [lreverse $chosen] {
        set needed 0
        foreach other [dict get $reaches $centre] {
            if {[dict get $count $other] == 1} {
                set needed 1
                break
            }
        }
        if {$needed} {
            set kept [linsert $kept 0 $centre]
        } else {
            foreach other [dict get $reaches $centre] {
                dict incr count $other -1
            }
        }
    }

    set centres {}
    foreach centre $kept {
        lassign [split $centre ,] i j
        lappend centres [list [expr {$i * $step}] [expr {$j * $step}]]
    }
    return $centres
}

# the boxes about the signal pins of the macros named in spare_clearance (master and distance in
# um), in um
proc clearance_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    if {![info exists ::spare_clearance]} {
        return $boxes
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::spare_clearance $master]} continue
        set margin [dict get $::spare_clearance $master]
        set box {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            if {$box eq {}} {
                set box [odb::Rect]
                $box init [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
            } else {
                $box merge $pin
            }
        }
        if {$box eq {}} continue
        lappend boxes [list [expr {[$block dbuToMicrons [$box xMin]] - $margin}] [expr {[$block dbuToMicrons [$box yMin]] - $margin}] \
                            [expr {[$block dbuToMicrons [$box xMax]] + $margin}] [expr {[$block dbuToMicrons [$box yMax]] + $margin}]]
    }
    return $boxes
}

# the boxes of the fixed cells and placement blockages, which islands add to
proc fixed_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # A partial blockage only thins the placement, so islands may stand under it unless the level
    # keeps them off (spare_off_partial_blockages).
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] > 0 && ![info exists ::spare_off_partial_blockages]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box [clearance_boxes] {
        lappend boxes [lmap value $box { $block micronsToDbu $value }]
    }
    return $boxes
}

# the x spans of a row that fixed cells and islands already hold, kept for each row once found
proc row_taken {row} {
    set key [$row getName]
    if {![dict exists $::spare_spans $key]} {
        set box [$row getBBox]
        set taken {}
        foreach fixed $::spare_fixed {
            lassign $fixed x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} continue
            lappend taken [list $x0 $x1]
        }
        dict set ::spare_spans $key [lsort -integer -index 0 $taken]
    }
    return [dict get $::spare_spans $key]
}

proc row_take {row x0 x1} {
    dict set ::spare_spans [$row getName] [lsort -integer -index 0 [concat [row_taken $row] [list [list $x0 $x1]]]]
}

# the site-aligned x nearest to a target where a cell of a width fits in a row, or -1
proc row_fit {row taken target width} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set best -1
    set gap_left $origin
    foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
        lassign $span left right
        set low [expr {$origin + $site * int(ceil(double($gap_left - $origin) / $site))}]
        set left [expr {min($left, [$box xMax])}]
        set high [expr {$origin + $site * int(floor(double($left - $width - $origin) / $site))}]
        if {$high >= $low} {
            set x [expr {$origin + $site * int(round(double($target - $origin) / $site))}]
            set x [expr {max($low, min($high, $x))}]
            if {$best < 0 || abs($x - $target) < abs($best - $target)} {
                set best $x
            }
        }
        set gap_left [expr {max($gap_left, $right)}]
    }
    return $best
}

# One island: each cell, widest first, at the free place nearest the centre, in the rows about it. Every cell is FIRM, so that legalization works around it.
proc place_island {index centre mix clock_net enable_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $centre cx cy
    set name [format "spare%02d" $index]
    set x_centre [$block micronsToDbu $cx]
    set y_centre [$block micronsToDbu $cy]

    # rows by their distance from the centre
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set off [expr {max(0, [$box xMin] - $x_centre, $x_centre - [$box xMax])}]
        lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_centre) + $off}] $row]
    }
    set rows [lsort -integer -index 0 $rows]

    # cells of the mix, widest first
    set cells [list [list tie 0 $::spare_tie]]
    foreach {kind masters} $mix {
        set count 0
        foreach master $masters {
            lappend cells [list $kind $count $master]
            incr count
        }
    }
    set cells [lsort -integer -decreasing -index 3 [lmap cell $cells {
        concat $cell [[$db findMaster [lindex $cell 2]] getWidth]
    }]]

    set tie_net [odb::dbNet_create $block ${name}_low]
    set placed {}
    foreach cell $cells {
        lassign $cell kind count master_name width
        set master [$db findMaster $master_name]
        # the nearest place within a reach that widens until one is found
        set best {}
        set reach [$block micronsToDbu $::island_reach]
        while {$best eq {} && $reach <= [$block micronsToDbu [expr {4 * $::spare_reach}]]} {
            foreach item $rows {
                lassign $item distance row
                if {$distance > $reach} break
                set x [row_fit $row [row_taken $row] [expr {$x_centre - $width / 2}] $width]
            if {$x < 0} continue
            set box [$row getBBox]
            set cost [expr {abs($x + $width / 2 - $x_centre) + abs(([$box yMin] + [$box yMax]) / 2 - $y_centre)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $row $x]
                }
            }
            set reach [expr {2 * $reach}]
        }
        if {$best eq {}} {
            error "island $name at $cx $cy has no room for $master_name"
        }
        lassign $best cost row x
        set inst_name [expr {$kind eq "tie" ? "${name}_tie" : "${name}_${kind}_$count"}]
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        row_take $row $x [expr {$x + $width}]
        lappend placed $inst

        # ties, clock and enable
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set iterm [$inst findITerm $pin]
            if {$kind eq "tie"} {
                if {[$mterm getIoType] eq "OUTPUT"} {
                    $iterm connect $tie_net
                }
            } elseif {$kind eq "flop"} {
                switch -- $pin {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $enable_net }
                    D { $iterm connect $tie_net }
                }
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    return $placed
}

# the boxes of the logic regions, in um: the spine between the banks and the lane fences
proc logic_boxes {} {
    set block [ord::get_db_block]
    set west {}
    set east {}
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::bank_master} continue
        set box [$inst getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {
            lappend west [$box xMax]
        } else {
            lappend east [$box xMin]
        }
    }
    if {[llength $west] == 0 || [llength $east] == 0} {
        error "no banks on both sides of the spine"
    }
    set core [$block getCoreArea]
    set boxes [list [list [tcl::mathfunc::max {*}$west] [$core yMin] [tcl::mathfunc::min {*}$east] [$core yMax]]]
    set fences 0
    foreach region [$block getRegions] {
        if {![string match lane* [$region getName]]} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr fences
        }
    }
    if {$fences == 0} {
        error "no lane fences"
    }
    return [lmap box $boxes { lmap value $box { $block dbuToMicrons $value } }]
}

# An island whose reach meets a logic region takes the full mix, and one that reaches only a
# channel the channel mix, because the channels hold only port, hold and repeater buffers.
proc island_mix {centre boxes} {
    lassign $centre x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
        set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
        if {hypot($dx, $dy) <= $::spare_region_reach} {
            return full
        }
    }
    return channel
}

# every island of a level, with a line for each in the report
proc spare_islands {mix clock_net enable_net report_file} {
    set block [ord::get_db_block]
    set centres [island_centres $::spare_grid $::spare_reach]
    set ::spare_fixed [fixed_boxes]
    set ::spare_spans [dict create]
    set regions [info exists ::spare_channel_mix]
    if {$regions} {
        set boxes [logic_boxes]
    }
    set report [open $report_file w]
    set index 0
    set total 0
    set counts [dict create full 0 channel 0]
    foreach centre $centres {
        if {$regions} {
            set region [island_mix $centre $boxes]
            dict incr counts $region
            set island_mix [expr {$region eq "full" ? $mix : $::spare_channel_mix}]
            set placed [place_island $index $centre $island_mix $clock_net $enable_net]
            puts $report [format "spare%02d\t%.1f\t%.1f\t%d\t%s" $index {*}$centre [llength $placed] $region]
        } else {
            set placed [place_island $index $centre $mix $clock_net $enable_net]
            puts $report [format "spare%02d\t%.1f\t%.1f\t%d" $index {*}$centre [llength $placed]]
        }
        incr total [llength $placed]
        incr index
    }
    close $report
    puts "spares: $index islands, $total cells"
    if {$regions} {
        puts "spares: [dict get $counts full] islands of the full mix, [dict get $counts channel] of the channel mix"
    }
    return $index
}

# revision bits
# Each bit's tie-high and tie-low stand side by side next to the cell that reads the bit, so that a
# metal change moves the bit's short net from one to the other in the lower layers.
proc place_revision_bits {pattern} {
    set block [ord::get_db_block]
    set bits [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict lappend bits [regsub {\.u_(high|low)$} [$inst getName] ""] $inst
        }
    }
    if {[dict size $bits] == 0} {
        error "no revision bits match $pattern"
    }
    set ::spare_fixed [fixed_boxes]
    set ::spare_spans [dict create]

    foreach bit [lsort -dictionary [dict keys $bits]] {
        set cells [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [dict get $bits $bit]]

        # the reader of the bit
        set reader {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        set reader [$load getInst]
                    }
                }
            }
        }
        if {$reader eq {}} {
            error "revision bit $bit drives no cell"
        }
        lassign [$reader getLocation] cx cy

        # the nearest row place for the pair
        set width 0
        foreach inst $cells {
            incr width [[$inst getMaster] getWidth]
        }
        set best {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            set dy [expr {abs([$box yMin] - $cy)}]
            if {$best ne {} && $dy > [lindex $best 0]} continue
            set x [row_fit $row [row_taken $row] [expr {$cx - $width / 2}] $width]
            if {$x < 0} continue
            set cost [expr {$dy + abs($x - $cx)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq {}} {
            error "no row has room for revision bit $bit"
        }
        lassign $best cost row x
        foreach inst $cells {
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            row_take $row $x [expr {$x + [[$inst getMaster] getWidth]}]
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
    }
    puts "revision: [dict size $bits] bits placed beside their readers"
}

# test-input trees
# The buffers and inverters that fan a static test input out, the repair's own among them, are held
# with their nets once the tree is repaired, so that no later repair resizes them for timing they
# do not have under case analysis. With hold 0 they are released for the repair on the routed
# database.
proc hold_test_tree {port {hold 1}} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set held 0
    set seen [dict create]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            $net setDoNotTouch $hold
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                $inst setDoNotTouch $hold
                incr held
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $held
}
