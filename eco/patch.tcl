# Names of a flattened layout escape their brackets, which only ports use for bus bits.
proc flat_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# cells and nets of the frozen layout by name
proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {point candidates} {
    set best ""
    foreach candidate $candidates {
        set d [distance $point [center $candidate]]
        if {$best eq "" || $d < $best} {
            set best $d
            set found $candidate
        }
    }
    return $found
}

# cells that stand before the ECO, with their masters
proc standing_cells {} {
    set standing [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set standing $inst [[$inst getMaster] getName]
        }
    }
    return $standing
}

# patch netlist
# The patch is synthesized alone, with ports that stand for nets of the frozen layout. Each port bit
# must be named in port_nets, apart from the ports in open_ports, whose pins the caller connects.
# Registers become scan flops under the names that register_name gives them, and other cells and
# nets take the prefix.
proc patch_cells {file port_nets open_ports prefix register_name} {
    set block [ord::get_db_block]
    set stream [open $file]
    set text [read $stream]
    close $stream

    foreach {whole direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $text] {
        if {$name in $open_ports} continue
        if {$range eq ""} {
            set bits [list $name]
        } else {
            regexp {\[(\d+):(\d+)\]} $range -> high low
            set bits {}
            for {set bit $low} {$bit <= $high} {incr bit} {
                lappend bits "$name\[$bit\]"
            }
        }
        foreach bit $bits {
            if {![dict exists $port_nets $bit]} {
                error "patch port $bit has no net"
            }
        }
    }

    set insts {}
    foreach {whole master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);} $text] {
        if {$master eq "module"} continue
        set name [string trimleft $name \\]
        if {[regexp {^(ICG|DHL|DLL)} $master]} {
            error "the patch holds $master $name: synthesize it without clock gates or latches"
        }
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            if {![regexp {\.CLK\(\s*(\w+)} $pins -> clock_port] || $clock_port ni $open_ports} {
                error "register $name of the patch is not clocked from a port"
            }
            set master SDFHx${drive}_ASAP7_75t_$vt
            set name [flat_name [{*}$register_name $name]]
        } else {
            set name [flat_name "$prefix$name"]
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        if {$inst eq "NULL"} {
            error "cannot make $name ($master)"
        }
        lappend insts $inst
        foreach {pin_whole pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
            set net_name [string trim $net_name]
            regexp {^(\w+)} $net_name -> port
            if {$port in $open_ports} continue
            if {[dict exists $port_nets $net_name]} {
                set net [dict get $port_nets $net_name]
            } else {
                set local [flat_name "$prefix$net_name"]
                set net [$block findNet $local]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $local]
                }
            }
            [$inst findITerm $pin] connect $net
        }
    }
    return $insts
}

# first places
# Cells start at the mean of the pins that they share nets with, found by rounds of averaging from
# the places given, and the legalizer then takes them to free sites nearby.
proc first_places {insts location fixed} {
    for {set round 0} {$round < 20} {incr round} {
        foreach inst $insts {
            if {$inst in $fixed} continue
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    if {[dict exists $location $peer]} {
                        lassign [dict get $location $peer] px py
                    } else {
                        lassign [center $peer] px py
                    }
                    incr x $px
                    incr y $py
                    incr count
                }
            }
            if {$count} {
                dict set location $inst [list [expr {$x / $count}] [expr {$y / $count}]]
            }
        }
    }
    foreach inst $insts {
        lassign [dict get $location $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return $location
}

# Standing cells are out of repair's reach while it runs.
proc hold_standing {standing hold} {
    dict for {inst master} $standing {
        $inst setDoNotTouch $hold
    }
}

# Standing cells are locked around the legalizer, so that only new cells move.
proc legalize {standing} {
    dict for {inst master} $standing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    dict for {inst master} $standing {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Nets of new cells and of cells that repair resized lose their wires, so that the router wires
# them again from their new pins.
proc unwire_changed {standing} {
    set added 0
    set resized 0
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[dict exists $standing $inst]} {
            if {[dict get $standing $inst] eq [$master getName]} continue
            incr resized
        } elseif {[$inst getPlacementStatus] ne "PLACED" || [$master getType] ne "CORE"} {
            continue
        } else {
            incr added
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets $net 1
            }
        }
    }
    foreach net [dict keys $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $added cells added, $resized resized, [dict size $nets] nets to route again"
}

# Fill goes back before detailed routing, so that the router sees the decaps, and the router wires
# the nets that the ECO touched on the global routes of this session.
proc fill_and_route {fill_cells drc_report top_layer} {
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}
