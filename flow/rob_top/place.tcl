set start 2_floorplan
set corners ss
source flow/rob_top/setup.tcl
source flow/common/scan.tcl

# first placement
global_placement -density $place_density

# port buffers and the trees of the static test inputs
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get trees of their own.
buffer_ports -inputs -outputs
puts "scan_en tree: [buffer_tree scan_en $test_tree_fanout $test_tree_buffer] levels"
puts "test_mode tree: [buffer_tree test_mode $test_tree_fanout $test_tree_buffer] levels"

# timing-driven placement
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement
foreach net {VDD VSS VDD_PLL VSS_PLL} {
    check_power_grid -net $net -dont_require_terminals
}

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/3_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    > $build/reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_limits.rpt
check_setup -verbose > $build/reports/3_place_check_setup.rpt

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/3_place.v

# congestion, from a trial global route that is not kept
global_route -allow_congestion -congestion_report_file $build/reports/3_place_congestion.rpt
