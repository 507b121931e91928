# metal-only changes on spare cells
# A patch is a Tcl file of gate, rewire, driver_of and load_of commands, written against the routed
# netlist. Each gate takes the nearest unused spare of its kind, so that no cell is added or moved and
# only metal and vias change.

set metal_gates [dict create]
set metal_used {}

proc metal_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no instance $name"
    }
    return $inst
}

proc metal_iterm {pin} {
    set split [string last / $pin]
    set inst [metal_inst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "patch: no pin $pin"
    }
    return $iterm
}

# the island tie-low net nearest a place
proc metal_tie_net {x y} {
    set block [ord::get_db_block]
    set best {}
    foreach net [$block getNets] {
        if {![regexp {^spare[0-9]+_low$} [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] tx ty
            set distance [expr {abs($tx - $x) + abs($ty - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    return [lindex $best 1]
}

# a reference: a gate of the patch, an existing pin's net, or tie (the tie-low of the island at x y)
proc metal_net {ref x y} {
    if {$ref eq "tie"} {
        return [metal_tie_net $x $y]
    }
    if {[dict exists $::metal_gates $ref]} {
        return [dict get $::metal_gates $ref net]
    }
    set net [[metal_iterm $ref] getNet]
    if {$net eq "NULL"} {
        error "patch: $ref has no net"
    }
    return $net
}

proc driver_of {pin} {
    set net [metal_net $pin 0 0]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "patch: the net of $pin has no driving cell"
}

proc load_of {ref pattern} {
    set net [metal_net $ref 0 0]
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend found [[$iterm getInst] getName]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "patch: $ref has [llength $found] loads of $pattern"
    }
    return [lindex $found 0]
}

# the centre of the cells on the nets of a gate's references
proc metal_centre {refs} {
    set xs {}
    set ys {}
    foreach ref $refs {
        if {$ref eq "tie"} continue
        if {[dict exists $::metal_gates $ref]} {
            lassign [[dict get $::metal_gates $ref inst] getLocation] x y
            lappend xs $x
            lappend ys $y
            continue
        }
        lassign [[[metal_iterm $ref] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} {
        error "patch: a gate with no placed reference"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# an unused spare: a gate's output is open, a flop's D is still on its island's tie
proc metal_unused {inst kind} {
    if {[lsearch -exact $::metal_used [$inst getName]] >= 0} {
        return 0
    }
    if {$kind eq "flop"} {
        return [string match spare*_low [[[$inst findITerm D] getNet] getName]]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc gate {name kind pins} {
    set block [ord::get_db_block]
    lassign [metal_centre [dict values $pins]] x y
    set best {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} continue
        if {![metal_unused $inst $kind]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq {}} {
        error "patch: no unused spare of kind $kind for $name"
    }
    lassign $best distance inst
    lappend ::metal_used [$inst getName]
    lassign [$inst getLocation] ix iy

    # inputs off the tie, onto the patch's nets
    # dont_touch is lifted for the change and set again, so that no later repair alters the spare.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    dict for {pin ref} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "patch: $kind has no input $pin"
        }
        set net [metal_net $ref $ix $iy]
        $iterm disconnect
        $iterm connect $net
    }
    if {$kind eq "flop"} {
        set out [[$inst findITerm QN] getNet]
    } else {
        set out [odb::dbNet_create $block metal_$name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $out
            }
        }
    }
    $inst setDoNotTouch $kept
    dict set ::metal_gates $name [dict create inst $inst net $out kind $kind distance [$block dbuToMicrons $distance]]
}

# every input of an existing cell on the net of one reference moves to the net of another
proc rewire {inst_name from to} {
    set inst [metal_inst $inst_name]
    set from_net [metal_net $from 0 0]
    lassign [$inst getLocation] x y
    set to_net [metal_net $to $x $y]
    set moved 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $from_net} {
            $iterm disconnect
            $iterm connect $to_net
            incr moved
        }
    }
    if {$moved == 0} {
        error "patch: no input of $inst_name is on the net of $from"
    }
}

# the record of a patch: each gate and its spare, and the list of spares used
proc metal_report {report_file used_file} {
    set report [open $report_file w]
    set used [open $used_file w]
    puts $report "gate\tkind\tspare\tcell\tdistance_um"
    dict for {name gate} $::metal_gates {
        set inst [dict get $gate inst]
        puts $report [format "%s\t%s\t%s\t%s\t%.1f" $name [dict get $gate kind] [$inst getName] \
                          [[$inst getMaster] getName] [dict get $gate distance]]
        puts $used [$inst getName]
    }
    close $report
    close $used
}

# The nets whose pins changed since before, as a list of the nets that lost a pin and a list of
# those that only gained pins. A net that lost a pin loses its detailed wires, and one that only
# gained pins keeps them.
proc metal_unwire {before} {
    set block [ord::get_db_block]
    set changed {}
    set grown {}
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set kept [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set lost 0
        foreach item $kept {
            if {[string match */* $item] && [lsearch -exact $pins $item] < 0} {
                set lost 1
            }
        }
        set wire [[$block findNet $name] getWire]
        if {!$lost && $wire ne "NULL"} {
            lappend grown $name
            continue
        }
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed $name
    }
    return [list $changed $grown]
}

# Detailed routing of a metal change in two passes, with every other net's wires marked fixed. The
# rewired nets are routed first with low_layer on top, so that the upper masks stay as they are.
# The nets that only gained pins keep their wires and get their new branches in the second pass,
# with the full stack, because the router routes anew any net with wire above its top layer.
proc metal_route {changed grown low_layer top_layer drc_file} {
    set block [ord::get_db_block]
    foreach {pass nets top} [list 1 $changed $low_layer 2 $grown $top_layer] {
        if {[llength $nets] == 0} continue
        set held {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            if {[$net getWireType] ne "ROUTED" || [lsearch -exact $nets [$net getName]] >= 0} continue
            $net setWireType FIXED
            lappend held $net
        }
        detailed_route -output_drc $drc_file.$pass -bottom_routing_layer M2 -top_routing_layer $top -verbose 1
        foreach net $held {
            $net setWireType ROUTED
        }
    }
}

# every load of the net on one output pin moves to the net of another, which gets one if it has none
proc move_loads {from to} {
    set from_net [[metal_iterm $from] getNet]
    set to_iterm [metal_iterm $to]
    set to_net [$to_iterm getNet]
    if {$to_net eq "NULL"} {
        set to_net [odb::dbNet_create [ord::get_db_block] metal_[string map {. _ / _} $to]]
        set inst [$to_iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $to_iterm connect $to_net
        $inst setDoNotTouch $kept
    }
    set moved 0
    foreach iterm [$from_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $to_net
        incr moved
    }
    if {$moved == 0} {
        error "patch: the net of $from has no load"
    }
}
