set start 6_final
set corners {ss ff}
set clock_tree_built 1
source flow/rob_bank/setup.tcl
set block [ord::get_db_block]

# parasitics of the routed database
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}

# repair on the routed wires
# Cells that stand keep their places around the legalizer, so only new and resized cells move.
remove_fillers
set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
global_route -start_incremental
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
foreach inst $standing {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
filler_placement $fill_cells
detailed_route -output_drc $build/reports/7_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -verbose 1
global_connect

# reports
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/7_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build/7_eco.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build/7_eco.odb
write_def $build/7_eco.def
