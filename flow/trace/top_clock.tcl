set start $::env(TRACE_START)
set corners ss
set clock_tree_built 1
source flow/rob_top/setup.tcl
set block [ord::get_db_block]
read_spef $build/6_final.spef

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock buffers from a register up to the port, leaf first
proc tree_branch {iterm} {
    set branch {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend branch [$inst getName]
        set input [lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK" ? $term : [continue]} }] 0]
        if {$input eq {}} break
        set net [$input getNet]
    }
    return $branch
}

proc microns {value} {
    format %.2f [[ord::get_db_block] dbuToMicrons $value]
}

# the macros that a place is nearest to, with the gap in um
proc nearest_macro {x y} {
    set block [ord::get_db_block]
    set best {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set gap [expr {hypot(max(0, [$box xMin] - $x, $x - [$box xMax]), max(0, [$box yMin] - $y, $y - [$box yMax]))}]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap [$inst getName]]
        }
    }
    return "[lindex $best 1] [microns [lindex $best 0]]"
}

# clock arrival at every register of core_clk, late rise, as the sign-off sinks are counted
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF|ASYNC)} [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    if {[lsearch [get_property [get_property $pin clocks] full_name] core_clk] < 0} continue
    lappend sinks [list [get_property $pin arrival_max_rise] $inst $clock]
}
set sinks [lsort -real -index 0 $sinks]
set first [lindex $sinks 0 0]
set last [lindex $sinks end 0]

set report [open $build/reports/clock_sinks.txt w]
puts $report [format "core_clk: %d registers, clock arrival %.1f to %.1f ps, spread %.1f ps" [llength $sinks] $first $last [expr {$last - $first}]]
puts $report [join {arrival register master x y spare nearest_macro gap leaf leaf_fanout leaf_wire branch} "\t"]
foreach sink [concat [lrange $sinks 0 9] [lrange $sinks end-19 end]] {
    lassign $sink arrival inst clock
    lassign [$inst getLocation] x y
    set branch [tree_branch $clock]
    set leaf_net [$clock getNet]
    set wire [$leaf_net getWire]
    set length [expr {$wire eq "NULL" ? "none" : [microns [$wire getLength]]}]
    puts $report [join [list [format %.1f $arrival] [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
                            [string match spare* [$inst getName]] {*}[nearest_macro $x $y] [lindex $branch 0] \
                            [llength [$leaf_net getITerms]] $length [join [lrange $branch 1 end] " < "]] "\t"]
}
puts $report ""

# every leaf by its latest register, with its spare flops
set leaves [dict create]
foreach sink $sinks {
    lassign $sink arrival inst clock
    set leaf [[[driver_of [$clock getNet]] getInst] getName]
    dict lappend leaves $leaf [list $arrival [string match spare* [$inst getName]]]
}
set rows {}
dict for {leaf list} $leaves {
    set arrivals [lmap item $list { lindex $item 0 }]
    set spares [llength [lsearch -all -index 1 $list 1]]
    lappend rows [list [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::min {*}$arrivals] $leaf [llength $list] $spares]
}
puts $report [join {latest earliest leaf registers spare_flops x y leaf_wire} "\t"]
foreach row [lsort -real -decreasing -index 0 $rows] {
    lassign $row latest earliest leaf count spares
    set inst [$block findInst $leaf]
    lassign [$inst getLocation] x y
    set net [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
    set wire [$net getWire]
    puts $report [join [list [format %.1f $latest] [format %.1f $earliest] $leaf $count $spares [microns $x] [microns $y] \
                            [expr {$wire eq "NULL" ? "none" : [microns [$wire getLength]]}]] "\t"]
}

# the sign-off's own sink arrivals, read from its timing table, with the branch of the first and last
set arrival_of [dict create]
set channel [open $::env(TRACE_SIGNOFF_SINKS)]
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "sink" && [lindex $fields 1] eq "core_clk"} {
        dict set arrival_of [lindex $fields 2] [expr {1000.0 * [lindex $fields 3]}]
    }
}
close $channel
if {[dict size $arrival_of] == 0} {
    error "no core_clk sinks in $::env(TRACE_SIGNOFF_SINKS)"
}
set ranked [lsort -real -stride 2 -index 1 $arrival_of]
puts $report ""
puts $report [format "sign-off: %d registers, clock arrival %.1f to %.1f ps, spread %.1f ps" [expr {[llength $ranked] / 2}] \
                  [lindex $ranked 1] [lindex $ranked end] [expr {[lindex $ranked end] - [lindex $ranked 1]}]]
puts $report [join {signoff_arrival register x y leaf level_3 level_2} "\t"]
foreach {pin arrival} [concat [lrange $ranked 0 19] [lrange $ranked end-39 end]] {
    set name [string map {[ \\[ ] \\]} [file dirname $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "sign-off names $pin, which the layout lacks"
    }
    lassign [$inst getLocation] x y
    set branch [tree_branch [$inst findITerm CLK]]
    puts $report [join [list [format %.1f $arrival] $name [microns $x] [microns $y] [lindex $branch 0] [lindex $branch 1] [lindex $branch 2]] "\t"]
}

# each buffer of the two extreme branches, with its arrival, fanout and wire
foreach {pin arrival} [list {*}[lrange $ranked 0 1] {*}[lrange $ranked end-1 end]] {
    set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    puts $report ""
    puts $report "branch of $pin"
    puts $report [join {buffer x y input_arrival output_arrival fanout wire} "\t"]
    foreach name [tree_branch [$inst findITerm CLK]] {
        set buffer [$block findInst $name]
        lassign [$buffer getLocation] x y
        set output [lindex [lmap term [$buffer getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
        set input [lindex [lmap term [$buffer getITerms] { expr {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK" ? $term : [continue]} }] 0]
        set net [$output getNet]
        set wire [$net getWire]
        set input_arrival [expr {$input eq {} ? "-" : [format %.1f [get_property [get_pins $name/[[$input getMTerm] getName]] arrival_max_rise]]}]
        puts $report [join [list $name [microns $x] [microns $y] $input_arrival \
                                [format %.1f [get_property [get_pins $name/[[$output getMTerm] getName]] arrival_max_rise]] \
                                [expr {[llength [$net getITerms]] - 1}] [expr {$wire eq "NULL" ? "none" : [microns [$wire getLength]]}]] "\t"]
    }
}
close $report
