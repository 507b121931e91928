set start 5_base
set corners {ss ff}
set clock_tree_built 1
source flow/rob_bank/setup.tcl
source flow/common/eco.tcl
source flow/common/metal.tcl
set block [ord::get_db_block]

# timing of the base
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_base.spef
read_spef $build/5_base.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the patch on spare cells
# The changed nets are guided below M5, so that the upper masks stay as they are where the route
# allows.
set before [net_pins]
set_routing_layers -signal $metal_layers
global_route -start_incremental
source $::env(METAL_PATCH)
if {[info exists metal_keep_wires]} {
    # standing wires kept, and only their new ends routed below M5
    metal_report_islands $build/reports/metal_patch.txt $build/reports/metal_used.txt \
        [file dirname $::env(METAL_BASE)]/reports/spare_islands.txt
    set low_layer [lindex [split $metal_layers -] end]
    set plan [metal_keep_plan $before [[[ord::get_db_tech] findLayer $low_layer] getRoutingLevel]]
    set kinds [lmap entry [dict values $plan] { dict get $entry kind }]
    puts [format "metal: %d spares used, %d nets routed anew, %d with new branches, %d above %s routed to a tap, %d cut back" \
              [dict size $metal_gates] [llength [lsearch -all $kinds anew]] [llength [lsearch -all $kinds grown]] \
              [llength [lsearch -all $kinds tapped]] $low_layer [llength [lsearch -all $kinds cut]]]
    global_route -end_incremental
    metal_keep_route $plan $low_layer $build/reports/5_metal_drc.rpt $build/reports/metal_nets.txt
} else {
    metal_report $build/reports/metal_patch.txt $build/reports/metal_used.txt
    lassign [metal_unwire $before] changed grown
    puts "metal: [dict size $metal_gates] spares used, [llength $changed] nets rewired, [llength $grown] nets with new branches"
    global_route -end_incremental
    metal_route $changed $grown [lindex [split $metal_layers -] end] $top_layer $build/reports/5_metal_drc.rpt
}

# timing of the patched layout
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $build/5_metal.odb
write_def $build/5_metal.def
