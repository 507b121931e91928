set start 6_final
set corners {ss ff}
set clock_tree_built 1
source flow/rob_bank/setup.tcl
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

# the spares that the patch used, from the stage's record
set spares {}
set channel [open $build/reports/metal_patch.txt]
gets $channel
while {[gets $channel line] >= 0} {
    lappend spares [lindex [split $line \t] 2]
}
close $channel
if {[llength $spares] == 0} {
    error "patch paths: no spare in $build/reports/metal_patch.txt"
}

# the worst path through the output of each spare, at each corner
foreach corner $corners {
    foreach check {setup hold} delay {max min} {
        set report $build/reports/patch_paths_${check}_$corner.rpt
        file delete $report
        foreach spare $spares {
            set pin [get_pins $spare/Y]
            if {[llength $pin] != 1} {
                error "patch paths: no output Y on $spare"
            }
            report_checks -path_delay $delay -corner $corner -through $pin -format full_clock_expanded >> $report
        }
    }
}
