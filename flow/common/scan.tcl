# the bit names of a bus port
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# SDFH takes the CLK, D and QN nets of the DFFHQN it replaces, and the odb cannot swap masters
# whose pin counts differ, so each flop is made anew under its own name
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
            set name [$inst getName]
            set nets {}
            foreach pin {CLK D QN} {
                lappend nets $pin [[$inst findITerm $pin] getNet]
            }
            odb::dbInst_destroy $inst
            set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
            foreach {pin net} $nets {
                if {$net ne "NULL"} {
                    [$twin findITerm $pin] connect $net
                }
            }
            [$twin findITerm SE] connect $enable_net
            incr swapped
        } elseif {[string match DFFASRHQN* $master] && [string match u_pll_control.* [$inst getName]]} {
            # the PLL control registers stay off the chains, so that shift never toggles a PLL pin
            continue
        } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master]} {
            error "no scan twin for [$inst getName] ($master)"
        }
    }
    return $swapped
}

# Synthesis ties the test enable of the clock gates it infers low, so each one is moved to the
# test input, which holds every gate open in test mode as the instantiated gates are.
proc scan_clock_gates {test_port} {
    set block [ord::get_db_block]
    set test_net [[$block findBTerm $test_port] getNet]
    set tie_nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm SE]
        set net [$enable getNet]
        if {$net eq $test_net} continue
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [[[$iterm getInst] getMaster] getName]
            }
        }
        if {[llength [$net getBTerms]] || [llength $drivers] != 1 || ![string match TIELO* [lindex $drivers 0]]} {
            error "clock gate [$inst getName] has its test enable on [$net getName]"
        }
        $enable disconnect
        $enable connect $test_net
        dict incr tie_nets $net
    }
    set opened 0
    dict for {net count} $tie_nets {
        incr opened $count
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
        }
    }
    return $opened
}

# the source of a clock pin: a port, or the output pin that starts a clock
proc clock_source {iterm} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            return [clock_source [$inst findITerm A]]
        }
        if {[string match ICG* $master]} {
            return [clock_source [$inst findITerm CLK]]
        }
        return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    return unclocked
}

# rows of flops taken in turn from opposite ends, so that neighbours on a chain are neighbours in the layout
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# chains by clock domain
# plan maps each clock source, as clock_source names it (a port, or INSTANCE/PIN where a cell starts
# the clock), to its list of {scan_in scan_out} port pairs in the order of the chains. A domain's flops
# are taken in serpentine order and cut into that many chains, whose lengths differ by one at most.
proc scan_stitch {plan limit {sync_first {}}} {
    set block [ord::get_db_block]
    set band [expr {int([$block micronsToDbu 10.0])}]

    set domains [dict create]
    foreach inst [scan_flops] {
        dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }
    dict for {source flops} $domains {
        if {![dict exists $plan $source]} {
            error "no scan ports for the [llength $flops] flops clocked from $source"
        }
    }

    set chains {}
    dict for {source ports} $plan {
        if {![dict exists $domains $source]} {
            error "scan ports are given for $source, which clocks no scan flop"
        }
        set order [serpentine [dict get $domains $source] $band]
        set total [llength $order]
        set count [llength $ports]
        if {$count == 0 || $total < $count} {
            error "$total flops clocked from $source cannot fill $count chains"
        }
        set longest [expr {($total + $count - 1) / $count}]
        if {$longest > $limit} {
            error "$total flops clocked from $source need chains of $longest, over $limit"
        }
        set start 0
        for {set index 0} {$index < $count} {incr index} {
            set length [expr {$total / $count + ($index < $total % $count)}]
            set chain [lrange $order $start [expr {$start + $length - 1}]]
            incr start $length
            lassign [lindex $ports $index] in_port out_port
            scan_connect $chain $in_port $out_port $sync_first
            lappend chains [list $in_port $out_port $source $length]
        }
    }
    return $chains
}

# one chain from in_port through the flops to out_port, never ending on a synchronizer's first stage
proc scan_connect {chain in_port out_port sync_first} {
    set block [ord::get_db_block]
    set in_term [$block findBTerm $in_port]
    set out_term [$block findBTerm $out_port]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "no scan port $in_port or $out_port"
    }

    if {$sync_first ne ""} {
        set last [expr {[llength $chain] - 1}]
        while {$last >= 0 && [string match $sync_first [[lindex $chain $last] getName]]} {
            incr last -1
        }
        if {$last < 0} {
            error "chain from $in_port holds synchronizer stages only"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    }

    set previous [$in_term getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # the RTL ties scan_out low, and the tie goes once the port moves to the last flop
    set tie_net [$out_term getNet]
    $out_term connect $previous
    if {$tie_net eq "NULL"} {
        return
    }
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    }
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
}

# port pairs for a plan: {scan_in[first] scan_out[first]} and on, count of them
proc scan_ports {first count} {
    set pairs {}
    for {set index $first} {$index < $first + $count} {incr index} {
        lappend pairs [list "scan_in\[$index\]" "scan_out\[$index\]"]
    }
    return $pairs
}

# loads of a net shared out to buffers in clusters by location, level by level up to the driver
proc buffer_tree {net_name fanout buffer} {
    set net [[ord::get_db_block] findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set level 0
    while {[llength $loads] > $fanout} {
        incr level
        set next {}
        foreach group [location_groups $loads $fanout] {
            set pins [lmap iterm $group { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
            set x 0.0
            set y 0.0
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] ix iy
                set x [expr {$x + $ix}]
                set y [expr {$y + $iy}]
            }
            set block [ord::get_db_block]
            set location [list [$block dbuToMicrons [expr {int($x / [llength $group])}]] \
                               [$block dbuToMicrons [expr {int($y / [llength $group])}]]]
            set inst [insert_buffer -buffer_cell $buffer -load_pins $pins -location $location \
                          -buffer_name ${net_name}_tree$level -net_name ${net_name}_tree$level]
            lappend next [[ord::get_db_block] findInst [get_full_name $inst]]
        }
        set loads [lmap inst $next { $inst findITerm A }]
    }
    return $level
}

# halves along the longer side until each part holds at most size loads
proc location_groups {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set keyed [lmap iterm $iterms { concat [[$iterm getInst] getLocation] [list $iterm] }]
    set xs [lmap item $keyed { lindex $item 0 }]
    set ys [lmap item $keyed { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap item [lsort -integer -index $axis $keyed] { lindex $item 2 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [location_groups [lrange $sorted $half end] $size]]
}
