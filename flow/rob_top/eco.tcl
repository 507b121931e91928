set start 5_route
set corners {ss ff}
set modes {func shift}
set clock_tree_built 1
source flow/rob_top/setup.tcl
set block [ord::get_db_block]

# parasitics of the routed database
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_eco_start.spef
read_spef $build/5_eco_start.spef

source flow/common/eco.tcl

# repair on the extracted wires
# Cells that stand keep their places around the legalizer, so only new and resized cells move.
remove_fillers
set before [net_pins]
set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
global_route -start_incremental
if {[info exists test_tree_repair]} {
    # The test-input trees, repaired at placement and held since, are released for a repair with
    # their case analysis lifted, as a safeguard on the extracted wires, and held again.
    source flow/common/spares.tcl
    foreach port {scan_en test_mode} {
        hold_test_tree $port 0
    }
    set test_inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $test_inputs
    repair_design -slew_margin $eco_slew_margin
    set_case_analysis 0 $test_inputs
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

write_db $build/5_eco.odb
write_def $build/5_eco.def
