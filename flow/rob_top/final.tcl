set start $::env(FINAL_FROM)
set corners {ss ff}
set modes {func shift}
set clock_tree_built 1
source flow/rob_top/setup.tcl
set block [ord::get_db_block]

# parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# reports
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach scene [timing_scenes] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 > $build/reports/6_final_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 > $build/reports/6_final_hold_$scene.rpt
}
report_clock_skew > $build/reports/6_final_skew.rpt
report_clock_latency > $build/reports/6_final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_limits.rpt
report_net -connections [[[[$block findInst u_pll] findITerm CLKOUT] getNet] getName] > $build/reports/6_final_clkout.rpt
report_design_area
check_placement
foreach net {VDD VSS VDD_PLL VSS_PLL} {
    check_power_grid -net $net -dont_require_terminals
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.logic.v

# slew on the trees of the static test inputs
# Case analysis holds scan_en and test_mode constant in both modes, so the timer reports no slew on
# their trees above, while sign-off holds every net to its limits. Their constants are taken off
# for this last report, and the stage fails on any net over its limit.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators > $build/reports/6_final_test_limits.rpt
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$over > 0} {
    error "$over slew or load violations with the test inputs free, see $build/reports/6_final_test_limits.rpt"
}
