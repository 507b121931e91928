set start 4_cts
set corners {ss ff}
set clock_tree_built 1
source flow/rob_bank/setup.tcl
source flow/trace/paths.tcl
set route_setup_margin $::env(TRACE_ROUTE_MARGIN)
set report [open $build/reports/paths.txt w]
set pins {u_counters.dropped_count\[47\]$_SDFF_PP0_/D u_acknowledge_buffer.count\[4\]$_SDFF_PP0_/D}

# global route as the route stage has it
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing
puts $report [format "global routes before the repair: worst slack %.1f ps, hold %.1f ps, cells by threshold %s, cell area %.1f um2" \
                  [worst_slack -max] [worst_slack -min] [vt_counts] [cell_area]]
foreach pin $pins {
    write_path $report $pin ss
}

# the route stage's repair, with the margin under trial
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts $report [format "global routes after the repair with a setup margin of %s ps: worst slack %.1f ps, hold %.1f ps, cells by threshold %s, cell area %.1f um2" \
                  $route_setup_margin [worst_slack -max] [worst_slack -min] [vt_counts] [cell_area]]
foreach pin $pins {
    write_path $report $pin ss
}
close $report
