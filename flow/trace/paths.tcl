# the cells of the worst late path into a pin at a corner, with place, master and net
proc path_cells {pin_name corner} {
    set block [ord::get_db_block]
    set ends [find_timing_paths -to [get_pins $pin_name] -path_delay max -corner $corner]
    if {[llength $ends] == 0} {
        error "no timed path ends at $pin_name"
    }
    set rows {}
    foreach point [get_property [lindex $ends 0] points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        lassign [$inst getLocation] x y
        lappend rows [list [$inst getName] [[$inst getMaster] getName] \
                          [$block dbuToMicrons $x] [$block dbuToMicrons $y] \
                          [$net getName] [net_length $net] [llength [$net getITerms]]]
    }
    return [list [get_property [lindex $ends 0] slack] $rows]
}

# routed length of a net, or its half perimeter where it has no detailed wire
proc net_length {net} {
    set block [ord::get_db_block]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [format "%.2f routed" [$block dbuToMicrons [$wire getLength]]]
    }
    set box {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        if {$box eq {}} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    lassign $box x0 y0 x1 y1
    return [format "%.2f hpwl" [$block dbuToMicrons [expr {$x1 - $x0 + $y1 - $y0}]]]
}

# standard cells by threshold voltage
proc vt_counts {} {
    set block [ord::get_db_block]
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]
            && ![regexp {^(TAP|FILL|DECAP)} [[$inst getMaster] getName]]} {
            dict incr counts $vt
        }
    }
    return $counts
}

proc write_path {channel pin_name corner} {
    lassign [path_cells $pin_name $corner] slack rows
    puts $channel [format "path to %s at %s: slack %.1f ps" $pin_name $corner $slack]
    puts $channel [join {instance master x y net length pins} "\t"]
    foreach row $rows {
        puts $channel [join $row "\t"]
    }
    puts $channel ""
}

# area of the standard cells, fill left out
proc cell_area {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} continue
        set area [expr {$area + [$block dbuToMicrons [$master getWidth]] * [$block dbuToMicrons [$master getHeight]]}]
    }
    return $area
}
