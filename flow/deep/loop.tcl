set build $::env(DEEP_LOOP)
set design rob_bank_execute

# the synthesized loop at SS, with pin loads and no wire
define_corners ss
foreach lib $::env(SS_LIBS) {
    read_liberty -corner ss $lib
}
read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(DEEP_LOOP_SDC)

set budget 953.0
set period [get_property [get_clocks core_clk] period]

# worst path from a W register back to the W stage, and from an X input
# An X input starts at the clock-to-output of its R1 register, which the constraints give as its delay.
set kinds [list \
    register [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    input [list -from [all_inputs -no_clocks] -to [all_registers -data_pins]]]

set report [open $build/reports/loop.txt w]
puts $report [format "X loop at SS, clock %.0f ps, budget %.0f ps of logic and wire" $period $budget]
puts $report [join {kind start end slack arrival start_output logic_and_wire margin} "\t"]
foreach {kind options} $kinds {
    set ends [find_timing_paths {*}$options -path_delay max -corner ss -group_path_count 1]
    if {[llength $ends] == 0} {
        error "no timed $kind path"
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    if {$kind eq "register"} {
        set start_output [get_property [lindex $points 1] arrival]
    } else {
        set start_output [get_property [lindex $points 0] arrival]
    }
    set logic [expr {$arrival - $start_output}]
    puts $report [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $kind \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [get_property $end slack] $arrival $start_output $logic [expr {$budget - $logic}]]
    report_checks {*}$options -path_delay max -corner ss -fields {slew capacitance fanout} -digits 1 \
        > $build/reports/loop_$kind.rpt
}
close $report
