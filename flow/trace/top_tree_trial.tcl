set start 4_cts
set corners ss
set clock_tree_built 1
source flow/rob_top/setup.tcl
set block [ord::get_db_block]

# spread of the clock arrivals at the registers of core_clk, with the earliest and latest
proc core_spread {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(SDF|DFF|ASYNC)} [$master getName]]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/CLK]
        if {[lsearch [get_property [get_property $pin clocks] full_name] core_clk] < 0} continue
        lappend sinks [list [get_property $pin arrival_max_rise] [$inst getName]]
    }
    set sinks [lsort -real -index 0 $sinks]
    set spares [lmap sink $sinks { expr {[string match spare* [lindex $sink 1]] ? [continue] : $sink} }]
    format "spread %.1f ps (%s %.1f to %s %.1f), %.1f ps without the spare flops, %d clock buffers" \
        [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}] [lindex $sinks 0 1] [lindex $sinks 0 0] \
        [lindex $sinks end 1] [lindex $sinks end 0] [expr {[lindex $spares end 0] - [lindex $spares 0 0]}] \
        [llength [lmap inst [[ord::get_db_block] getInsts] { expr {[string match clkbuf* [$inst getName]] ? $inst : [continue]} }]]
}

set report [open $build/reports/tree_trial.txt w]
estimate_parasitics -placement
puts $report "clock tree stage, placement parasitics: [core_spread], worst slack [format %.1f [worst_slack -max]] ps"
repair_clock_tree -max_skew $::env(TRACE_MAX_SKEW)
estimate_parasitics -placement
puts $report "after repair_clock_tree -max_skew $::env(TRACE_MAX_SKEW): [core_spread], worst slack [format %.1f [worst_slack -max]] ps"
close $report
