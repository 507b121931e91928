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

# the net of an existing output takes a gate of the patch as its driver, and the old driver's output
# is left open, so the net keeps its loads and its standing wire
proc redrive {from to} {
    set from_iterm [metal_iterm $from]
    set net [$from_iterm getNet]
    if {$net eq "NULL" || ![$from_iterm isOutputSignal]} {
        error "patch: $from is not a driving pin on a net"
    }
    if {![dict exists $::metal_gates $to] || [dict get $::metal_gates $to kind] eq "flop"} {
        error "patch: $to is not a combinational gate of the patch"
    }
    set gate_net [dict get $::metal_gates $to net]
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            error "patch: $to already drives a load"
        }
    }
    set inst [dict get $::metal_gates $to inst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    $inst setDoNotTouch $kept
    odb::dbNet_destroy $gate_net
    set from_inst [$from_iterm getInst]
    set from_kept [$from_inst isDoNotTouch]
    $from_inst setDoNotTouch 0
    $from_iterm disconnect
    $from_inst setDoNotTouch $from_kept
    dict set ::metal_gates $to net $net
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

# The same record with each spare's island, its centre and its mix (full or channel) from the
# base layout's island table, which names no mix where every island holds the full one.
proc metal_report_islands {report_file used_file islands_file} {
    set islands [dict create]
    set channel [open $islands_file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        dict set islands [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 2] \
                                                [expr {[llength $fields] > 4 ? [lindex $fields 4] : "full"}]]
    }
    close $channel
    set report [open $report_file w]
    set used [open $used_file w]
    puts $report "gate\tkind\tspare\tcell\tdistance_um\tisland\tisland_x_um\tisland_y_um\tmix"
    dict for {name gate} $::metal_gates {
        set inst [dict get $gate inst]
        if {![regexp {^(spare[0-9]+)_} [$inst getName] - island] || ![dict exists $islands $island]} {
            error "metal: [$inst getName] is in no island of $islands_file"
        }
        puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%s\t%s" $name [dict get $gate kind] [$inst getName] \
                          [[$inst getMaster] getName] [dict get $gate distance] $island {*}[dict get $islands $island]]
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

# standing wires of changed nets (metal_keep_wires)

# A wire is taken apart into pieces (segments, vias and patches), each with its path's layer, type and
# rule, so that a net can be cut back and written again as the same shapes.
proc metal_wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $pieces
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [dict create]
    set last {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode {
            0 - 1 {
                set layer [$decoder getLayer]
                set type [$decoder getWireType]
                set rule NULL
                set last [expr {$opcode == 0 ? {} : [dict get $points [$decoder getJunctionValue]]}]
            }
            4 {
                lassign [$decoder getPoint] x y
                if {$last ne {}} {
                    lappend pieces [list segment $layer $type $rule {*}$last $x $y]
                }
                set last [list $x $y]
                dict set points [$decoder getJunctionId] $last
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend pieces [list via $layer $type $rule {*}$last $via $opcode]
                if {[$layer getName] eq [[$via getBottomLayer] getName]} {
                    set layer [$via getTopLayer]
                } else {
                    set layer [$via getBottomLayer]
                }
                dict set points [$decoder getJunctionId] $last
            }
            8 {
                lappend pieces [list patch $layer $type $rule {*}$last {*}[$decoder getRect]]
            }
            9 - 10 {}
            11 {
                set rule [$decoder getRule]
            }
            default {
                error "metal: the wire of [$net getName] has a path of a kind that the stage cannot keep (opcode $opcode)"
            }
        }
    }
    return $pieces
}

proc metal_wire_write {net pieces} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength $pieces] == 0} {
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach piece $pieces {
        lassign $piece kind layer type rule x y
        if {$rule eq "NULL"} {
            $encoder newPath $layer $type
        } else {
            $encoder newPath $layer $type $rule
        }
        $encoder addPoint $x $y
        switch -- $kind {
            segment {
                $encoder addPoint {*}[lrange $piece 6 7]
            }
            via {
                lassign [lrange $piece 6 7] via opcode
                if {$opcode == 7} {
                    $encoder addTechVia $via
                } else {
                    $encoder addVia $via
                }
            }
            patch {
                $encoder addRect {*}[lrange $piece 6 9]
            }
        }
    }
    $encoder end
}

proc metal_iterm_boxes {iterm} {
    set transform [[$iterm getInst] getTransform]
    set boxes {}
    foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
            if {[$box getTechLayer] eq "NULL"} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}

# the shapes of each pin on a net, as a list of {layer x0 y0 x1 y1} for each pin
proc metal_pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [metal_iterm_boxes $iterm]
    }
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins $boxes
    }
    return $pins
}

proc metal_touches {layer x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box box_layer left bottom right top
        if {$box_layer eq $layer && min($x0, $x1) <= $right && max($x0, $x1) >= $left
            && min($y0, $y1) <= $top && max($y0, $y1) >= $bottom} {
            return 1
        }
    }
    return 0
}

# the points of a piece as {layer x y}; a via has one on each of its metals
proc metal_piece_nodes {piece} {
    lassign $piece kind layer type rule x y
    switch -- $kind {
        segment {
            return [list [list [$layer getName] $x $y] [list [$layer getName] {*}[lrange $piece 6 7]]]
        }
        via {
            set via [lindex $piece 6]
            return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
        }
        patch {
            return [list [list [$layer getName] $x $y]]
        }
    }
}

# the routing level of a piece, a via counting by its upper metal
proc metal_piece_level {piece} {
    if {[lindex $piece 0] eq "via"} {
        return [[[lindex $piece 6] getTopLayer] getRoutingLevel]
    }
    return [[lindex $piece 1] getRoutingLevel]
}

proc metal_piece_key {piece} {
    lassign $piece kind layer type rule
    set key [list $kind [$layer getName] {*}[lrange $piece 4 5]]
    switch -- $kind {
        segment { lappend key {*}[lrange $piece 6 7] }
        via { lappend key [[lindex $piece 6] getName] }
        patch { lappend key {*}[lrange $piece 6 9] }
    }
    return $key
}

# the pieces joined at each point, with a point inside a segment joining that segment
proc metal_piece_graph {pieces} {
    set nodes {}
    set all [dict create]
    foreach piece $pieces {
        set list [metal_piece_nodes $piece]
        lappend nodes $list
        if {[lindex $piece 0] ne "patch"} {
            foreach node $list {
                dict set all $node 1
            }
        }
    }
    set index 0
    foreach piece $pieces {
        if {[lindex $piece 0] eq "segment"} {
            lassign $piece - layer - - x0 y0 x1 y1
            set list [lindex $nodes $index]
            foreach node [dict keys $all] {
                lassign $node node_layer x y
                if {$node_layer eq [$layer getName] && $node ni $list && $x >= min($x0, $x1) && $x <= max($x0, $x1)
                    && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
                    lappend list $node
                }
            }
            lset nodes $index $list
        }
        incr index
    }
    return $nodes
}

# the ends of a wire that lead to no pin, as {layer x y}: a point of a piece that no other piece
# shares and no pin of the net covers
proc metal_dead_ends {pieces boxes} {
    set nodes [metal_piece_graph $pieces]
    set uses [dict create]
    set index 0
    foreach piece $pieces {
        if {[lindex $piece 0] ne "patch"} {
            foreach node [lindex $nodes $index] {
                dict incr uses $node
            }
        }
        incr index
    }
    set ends {}
    dict for {node count} $uses {
        lassign $node layer x y
        if {$count == 1 && ![metal_touches $layer $x $y $x $y $boxes]} {
            lappend ends $node
        }
    }
    return $ends
}

# Cuts a wire back to the pins on its net. A piece goes while it joins the rest at one point at most
# and touches no pin, so that whatever led only to pins that left the net is taken off. Pieces above
# top_level stay, and so do the pieces on top_level under their vias, which give the via's lower metal
# its area.
proc metal_prune {pieces boxes top_level} {
    set nodes [metal_piece_graph $pieces]
    set count [llength $pieces]
    set landings [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set piece [lindex $pieces $index]
        if {[lindex $piece 0] eq "via" && [metal_piece_level $piece] > $top_level} {
            dict set landings [lindex $nodes $index 0] 1
        }
    }
    set held {}
    set uses [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set piece [lindex $pieces $index]
        set hold [expr {[metal_piece_level $piece] > $top_level}]
        if {!$hold && [lindex $piece 0] ne "via" && [metal_piece_level $piece] == $top_level} {
            foreach node [lindex $nodes $index] {
                if {[dict exists $landings $node]} {
                    set hold 1
                }
            }
        }
        if {!$hold && [lindex $piece 0] eq "segment"} {
            set hold [metal_touches [[lindex $piece 1] getName] {*}[lrange $piece 4 7] $boxes]
        }
        lappend held $hold
        if {[lindex $piece 0] ne "patch"} {
            foreach node [lindex $nodes $index] {
                dict incr uses $node
            }
        }
    }
    set alive [lrepeat $count 1]
    set removed 1
    while {$removed} {
        set removed 0
        for {set index 0} {$index < $count} {incr index} {
            set piece [lindex $pieces $index]
            if {![lindex $alive $index] || [lindex $held $index] || [lindex $piece 0] eq "patch"} continue
            set joined 0
            foreach node [lindex $nodes $index] {
                lassign $node layer x y
                if {[dict get $uses $node] > 1 || [metal_touches $layer $x $y $x $y $boxes]} {
                    incr joined
                }
            }
            if {$joined > 1} continue
            lset alive $index 0
            foreach node [lindex $nodes $index] {
                dict incr uses $node -1
            }
            set removed 1
        }
    }
    set kept {}
    for {set index 0} {$index < $count} {incr index} {
        set piece [lindex $pieces $index]
        if {[lindex $piece 0] eq "via" && ![lindex $alive $index]} {
            lappend kept {*}[metal_via_patches $piece [lmap node [lindex $nodes $index] {
                expr {[dict get $uses $node] > 0 ? [lindex $node 0] : [continue]}
            }]]
        }
        if {[lindex $piece 0] eq "patch"} {
            set node [lindex $nodes $index 0]
            if {[lindex $held $index] || ([dict exists $uses $node] && [dict get $uses $node] > 0)} {
                lappend kept $piece
            }
        } elseif {[lindex $alive $index]} {
            lappend kept $piece
        }
    }
    return $kept
}

# The metal of a via on some of its layers as patches. A via taken off leaves its metal on a layer
# where the wire goes on, so that the shape there keeps its area.
proc metal_via_patches {piece layers} {
    lassign $piece kind layer type rule x y via
    set patches {}
    foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {[$box_layer getName] ni $layers} continue
        set at [expr {[$box_layer getName] eq [[$via getTopLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        lappend patches [list patch $at $type NULL $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $patches
}

# whether the pieces form one wire that reaches every pin on its net
proc metal_joined {pieces pins} {
    set nodes [metal_piece_graph $pieces]
    set links [dict create]
    set index 0
    foreach piece $pieces {
        if {[lindex $piece 0] ne "patch"} {
            foreach node [lindex $nodes $index] {
                dict lappend links $node {*}[lindex $nodes $index]
            }
        }
        incr index
    }
    if {[dict size $links] == 0} {
        return [expr {[llength $pins] <= 1}]
    }
    set reached [dict create]
    set queue [list [lindex [dict keys $links] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue node]
        if {[dict exists $reached $node]} continue
        dict set reached $node 1
        lappend queue {*}[dict get $links $node]
    }
    if {[dict size $reached] != [dict size $links]} {
        return 0
    }
    foreach boxes $pins {
        set found 0
        foreach piece $pieces {
            if {[lindex $piece 0] eq "segment"} {
                set found [metal_touches [[lindex $piece 1] getName] {*}[lrange $piece 4 7] $boxes]
            } else {
                foreach node [metal_piece_nodes $piece] {
                    lassign $node layer x y
                    if {[metal_touches $layer $x $y $x $y $boxes]} {
                        set found 1
                    }
                }
            }
            if {$found} break
        }
        if {!$found} {
            return 0
        }
    }
    return 1
}

# The nets whose pins changed since before, each with the part of its wire that stays. A net that lost
# a pin and ran wholly below low_level loses its wire and is routed anew, and one that only gained
# pins there keeps its wire and gets new branches. A net with wire above low_level is cut back to its
# pins, except that the stubs above low_level that led to the pins it lost stay as they stand, so that
# the masks above low_level keep every shape.
#
# The router routes anew a net with wire above its top layer or with a dead end, and it takes no
# special wire as a connection. Such a net is therefore routed as a net of its new pins and a tap: its
# standing wire is held as special wire, its other pins are taken off it for the route, and the tap is
# a port of the net on the point of that wire within the layers of the change nearest its new pins.
proc metal_keep_plan {before low_level} {
    set block [ord::get_db_block]
    set plan [dict create]
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set lost [lmap item $old { expr {[string match */* $item] && $item ni $pins ? $item : [continue]} }]
        set pieces [metal_wire_pieces $net]
        set high [llength [lmap piece $pieces { expr {[metal_piece_level $piece] > $low_level ? 1 : [continue]} }]]
        if {[llength $pieces] == 0 || ($high == 0 && [llength $lost] > 0)} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            dict set plan $name [dict create kind anew pieces $pieces kept {}]
            continue
        }
        if {$high == 0} {
            dict set plan $name [dict create kind grown pieces $pieces kept $pieces]
            continue
        }
        set kept [metal_prune $pieces [concat {*}[metal_pin_boxes $net]] $low_level]

        # a kept piece on a pin that left the net would short it
        foreach item $lost {
            set boxes [metal_iterm_boxes [metal_iterm $item]]
            foreach piece $kept {
                foreach node [metal_piece_nodes $piece] {
                    lassign $node layer x y
                    if {[metal_touches $layer $x $y $x $y $boxes]} {
                        error "metal: the standing wire of $name still reaches $item, which left it"
                    }
                }
            }
        }

        # standing and new pins
        set standing {}
        set new {}
        foreach iterm [$net getITerms] {
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $old} {
                lappend standing $iterm
            } else {
                lappend new $iterm
            }
        }

        # the route's own net of new pins and tap, and none where the net only lost pins
        set ports [$net getBTerms]
        set net_dont_touch [$net isDoNotTouch]
        $net setDoNotTouch 0
        foreach iterm $standing {
            set inst [$iterm getInst]
            set inst_dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $inst_dont_touch
        }
        foreach bterm $ports {
            $bterm disconnect
        }
        set port NULL
        if {[llength $new] > 0} {
            set port [odb::dbBTerm_create $net metal_tap_[dict size $plan]]
            $port setIoType INOUT
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin {*}[metal_tap $name $kept $new $low_level]
            $pin setPlacementStatus PLACED
        }
        dict set plan $name [dict create kind [expr {$port eq "NULL" ? "cut" : "tapped"}] pieces $pieces kept $kept \
                                 standing $standing ports $ports tap $port dont_touch $net_dont_touch]
    }
    return $plan
}

# the point of a standing wire within the layers of the change nearest the centre of the new pins, as a
# square of the layer's width
proc metal_tap {name pieces iterms low_level} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set tech [ord::get_db_tech]
    set best {}
    foreach piece $pieces {
        if {[lindex $piece 0] eq "patch"} continue
        foreach node [metal_piece_nodes $piece] {
            lassign $node layer node_x node_y
            set level [[$tech findLayer $layer] getRoutingLevel]
            if {$level < 2 || $level > $low_level} continue
            set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $layer $node_x $node_y]
            }
        }
    }
    if {$best eq {}} {
        error "metal: the standing wire of $name has no point within the layers of the change"
    }
    lassign $best distance layer node_x node_y
    set layer [$tech findLayer $layer]
    set half [expr {[$layer getWidth] / 2}]
    return [list $layer [expr {$node_x - $half}] [expr {$node_y - $half}] [expr {$node_x + $half}] [expr {$node_y + $half}]]
}

# The standing wire of a net as special wire. A via down to a pin is held by its other metal alone,
# because the pin is off the net during the route and the router would take the via's metal on it
# for a short that it cannot mend.
proc metal_hold {net pieces pins} {
    set holder [odb::dbSWire_create $net ROUTED]
    foreach piece $pieces {
        lassign $piece kind layer type rule x y
        switch -- $kind {
            via {
                set via [lindex $piece 6]
                set on_pin {}
                foreach box [$via getBoxes] {
                    set name [[$box getTechLayer] getName]
                    if {[metal_touches $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                             [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $pins]} {
                        lappend on_pin $name
                    }
                }
                if {[llength $on_pin] == 0} {
                    odb::dbSBox_create $holder $via $x $y NONE
                    continue
                }
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {[$box_layer getType] ne "ROUTING" || [$box_layer getName] in $on_pin} continue
                    odb::dbSBox_create $holder $box_layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
                }
            }
            segment {
                lassign [lrange $piece 6 7] x1 y1
                set half [expr {($rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]) / 2}]
                odb::dbSBox_create $holder $layer [expr {min($x, $x1) - $half}] [expr {min($y, $y1) - $half}] \
                    [expr {max($x, $x1) + $half}] [expr {max($y, $y1) + $half}] NONE
            }
            patch {
                lassign [lrange $piece 6 9] left bottom right top
                odb::dbSBox_create $holder $layer [expr {$x + $left}] [expr {$y + $bottom}] \
                    [expr {$x + $right}] [expr {$y + $top}] NONE
            }
        }
    }
    return $holder
}

# The new pieces of a routed net less what its standing wire already covers: a via or patch that is
# there already, and the length of a segment that runs along a standing segment of the same width.
# The router takes the standing wire as free room of its own net and may run along it from the tap.
proc metal_trim {kept pieces} {
    set keys [lmap piece $kept { metal_piece_key $piece }]
    set trimmed {}
    foreach piece $pieces {
        if {[metal_piece_key $piece] in $keys} continue
        if {[lindex $piece 0] ne "segment"} {
            lappend trimmed $piece
            continue
        }
        lassign $piece kind layer type rule x0 y0 x1 y1
        set across [expr {$y0 == $y1}]
        set spans [list [expr {$across ? [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]] \
                                       : [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]}]]
        foreach other $kept {
            lassign $other other_kind other_layer - other_rule ox0 oy0 ox1 oy1
            if {$other_kind ne "segment" || [$other_layer getName] ne [$layer getName] || $other_rule ne $rule} continue
            if {$across ? ($oy0 != $oy1 || $oy0 != $y0) : ($ox0 != $ox1 || $ox0 != $x0)} continue
            lassign [expr {$across ? [list [expr {min($ox0, $ox1)}] [expr {max($ox0, $ox1)}]] \
                                   : [list [expr {min($oy0, $oy1)}] [expr {max($oy0, $oy1)}]]}] cut_from cut_to
            set next {}
            foreach span $spans {
                lassign $span from to
                if {$cut_from > $from} {
                    lappend next [list $from [expr {min($to, $cut_from)}]]
                }
                if {$cut_to < $to} {
                    lappend next [list [expr {max($from, $cut_to)}] $to]
                }
            }
            set spans [lmap span $next { expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]} }]
        }
        foreach span $spans {
            lassign $span from to
            lappend trimmed [expr {$across ? [list segment $layer $type $rule $from $y0 $to $y0]
                                           : [list segment $layer $type $rule $x0 $from $x0 $to]}]
        }
    }
    return $trimmed
}

proc metal_high_keys {pieces low_level} {
    lsort [lmap piece $pieces { expr {[metal_piece_level $piece] > $low_level ? [metal_piece_key $piece] : [continue]} }]
}

# Detailed routing of a metal change that keeps standing wires, with low_layer on top and every other
# net's wires marked fixed. The update of the global route takes off the wires of the changed nets,
# so each one gets back the part that stays: as its wire where it only gained pins below low_layer,
# and otherwise as special wire, with its standing pins off it, until it takes its wire and pins back
# after the route. The route's own report therefore names that wire against those pins, and the check
# of the whole layout afterwards is the one that counts.
proc metal_keep_route {plan low_layer drc_file report_file} {
    set block [ord::get_db_block]
    set low_level [[[ord::get_db_tech] findLayer $low_layer] getRoutingLevel]
    set holders [dict create]
    dict for {name entry} $plan {
        set net [$block findNet $name]
        switch -- [dict get $entry kind] {
            grown {
                metal_wire_write $net [dict get $entry kept]
            }
            cut - tapped {
                set pins [concat {*}[lmap iterm [dict get $entry standing] { metal_iterm_boxes $iterm }]]
                dict set holders $name [metal_hold $net [dict get $entry kept] $pins]
            }
        }
    }
    set nets [dict keys $plan]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[$net getWireType] ne "ROUTED" || [lsearch -exact $nets [$net getName]] >= 0} continue
        $net setWireType FIXED
        lappend held $net
    }
    detailed_route -output_drc $drc_file -bottom_routing_layer M2 -top_routing_layer $low_layer -verbose 1
    foreach net $held {
        $net setWireType ROUTED
    }

    # standing wires and pins back
    dict for {name holder} $holders {
        set net [$block findNet $name]
        set entry [dict get $plan $name]
        odb::dbSWire_destroy $holder
        metal_wire_write $net [concat [dict get $entry kept] [metal_trim [dict get $entry kept] [metal_wire_pieces $net]]]
        if {[dict get $entry tap] ne "NULL"} {
            odb::dbBTerm_destroy [dict get $entry tap]
        }
        foreach iterm [dict get $entry standing] {
            set inst [$iterm getInst]
            set inst_dont_touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch $inst_dont_touch
        }
        foreach bterm [dict get $entry ports] {
            $bterm connect $net
        }
        $net setDoNotTouch [dict get $entry dont_touch]
    }

    # every kept wire whole and on all its pins
    set report [open $report_file w]
    puts $report "net\tkind\tpieces_before\tpieces_after\tabove_${low_layer}_before\tabove_${low_layer}_after\tabove_${low_layer}_differ"
    set differ_total 0
    set dead_ends {}
    dict for {name entry} $plan {
        set net [$block findNet $name]
        set pieces [metal_wire_pieces $net]
        if {[dict get $entry kind] ne "anew" && ![metal_joined $pieces [metal_pin_boxes $net]]} {
            error "metal: the wire of $name is not one piece on all of its pins after the route"
        }
        set old [metal_high_keys [dict get $entry pieces] $low_level]
        set new [metal_high_keys $pieces $low_level]
        set differ [expr {[llength [lmap key $old { expr {$key in $new ? [continue] : 1} }]]
                          + [llength [lmap key $new { expr {$key in $old ? [continue] : 1} }]]}]
        incr differ_total $differ
        puts $report [join [list $name [dict get $entry kind] [llength [dict get $entry pieces]] [llength $pieces] \
                                [llength $old] [llength $new] $differ] \t]
        foreach node [metal_dead_ends $pieces [concat {*}[metal_pin_boxes $net]]] {
            lassign $node layer x y
            lappend dead_ends [list $name $layer [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
        }
    }
    close $report
    puts "metal: $differ_total shapes above $low_layer differ on the changed nets"

    # wire ends of the changed nets that lead to no pin
    set report [open [file rootname $report_file]_dead_ends.txt w]
    puts $report "net\tlayer\tx_um\ty_um"
    foreach end $dead_ends {
        puts $report [join $end \t]
    }
    close $report
    puts "metal: [llength $dead_ends] wire ends on the changed nets lead to no pin"

    # the router's rules on the whole layout as it is now, standing wires and pins back
    detailed_route -check_only -output_drc $drc_file.final -verbose 0
    set channel [open $drc_file.final]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "metal: $violations violations of the router's rules on the patched layout ($drc_file.final)"
}

# The sign-off entries of a patch from its template, where @GATE@ stands for the spare that the gate
# GATE of the patch took, as the patch record names it.
proc metal_signoff_fill {template_file patch_file out_file} {
    set spares [dict create]
    set channel [open $patch_file]
    gets $channel
    while {[gets $channel line] >= 0} {
        dict set spares [lindex [split $line \t] 0] [lindex [split $line \t] 2]
    }
    close $channel
    set channel [open $template_file]
    set text [read $channel]
    close $channel
    foreach name [lsort -unique [regexp -all -inline {@[A-Za-z0-9_]+@} $text]] {
        set gate [string trim $name @]
        if {![dict exists $spares $gate]} {
            error "metal: $template_file names $gate, which is no gate of $patch_file"
        }
        set text [string map [list $name [dict get $spares $gate]] $text]
    }
    set channel [open $out_file w]
    puts -nonewline $channel $text
    close $channel
}
