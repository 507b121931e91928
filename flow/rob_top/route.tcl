set start 4_cts
set corners {ss ff}
set modes {func shift}
set clock_tree_built 1
source flow/rob_top/setup.tcl

# global route
# Without -allow_congestion the step stops on overflow, so detailed routing starts only on routes that fit.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -verbose -congestion_report_file $build/reports/5_route_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# fill before detailed routing, so the router sees the decaps
# The SRAM pin strips lose their blockages first. The fill step leaves every site under a placement
# blockage empty, even a partial one, and the empty strips cut the wells of the queue channel rows
# off from the taps at the row ends.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
filler_placement $fill_cells
global_connect
check_placement

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -verbose 1

# nets left with violations
# Where the router stops on a few violations, the wires of the nets in them go and the router wires
# those nets again, with every other wire standing.
if {[info exists route_rewire_rounds]} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $route_rewire_rounds} {incr round} {
        set report [open $build/reports/5_route_drc.rpt]
        set names [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $report]]]
        close $report
        set nets {}
        foreach name $names {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        if {[llength $nets] == 0} break
        file copy -force $build/reports/5_route_drc.rpt $build/reports/5_route_drc_$round.rpt
        puts "route: round $round wires [llength $nets] nets again"
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer M2 \
            -top_routing_layer $top_layer -verbose 1
    }
}

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $build/5_route.odb
write_def $build/5_route.def
