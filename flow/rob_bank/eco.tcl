set start 5_route
set corners {ss ff}
set clock_tree_built 1
source flow/rob_bank/setup.tcl
source flow/common/eco.tcl
set block [ord::get_db_block]

# parasitics of the routed database
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_eco_start.spef
read_spef $build/5_eco_start.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the extracted wires
# The static test inputs are constants under case analysis, so earlier repair saw no slew on their
# trees, while sign-off limits it in both modes. Case analysis is lifted for the design repair.
# Cells that stand keep their places around the legalizer, so only new and resized cells move.
remove_fillers
set before [net_pins]
set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
global_route -start_incremental
set test_inputs [get_ports {scan_en test_mode}]
if {[info exists test_tree_repair]} {
    source flow/common/spares.tcl
    foreach port {scan_en test_mode} {
        hold_test_tree $port 0
    }
}
unset_case_analysis $test_inputs
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 $test_inputs
if {[info exists test_tree_repair]} {
    foreach port {scan_en test_mode} {
        hold_test_tree $port
    }
}
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
foreach inst $standing {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# the nets whose pins changed are routed again
set changed [unwire_changed_nets $before]
puts "eco: $changed nets changed"
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/reports/5_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -verbose 1

estimate_parasitics -global_routing
unset_case_analysis $test_inputs
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_eco_limits.rpt
set_case_analysis 0 $test_inputs

write_db $build/5_eco.odb
write_def $build/5_eco.def
