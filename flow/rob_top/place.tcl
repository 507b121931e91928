set start 2_floorplan
set corners ss
source flow/rob_top/setup.tcl
source flow/common/scan.tcl

# junctions
# The banks' pins meet the middle channel where it joins the spine, and both banks' wires and the
# channel's turn there, so the placer is held to a lower density about each junction. The blockages
# serve global placement only, because the legalizer counts their sites as lost.
set junction_blockages {}
if {[info exists junction_keepout]} {
    lassign $junction_keepout reach density
    set block [ord::get_db_block]
    set bottom [$block dbuToMicrons [[[$block findInst u_bank1] getBBox] yMax]]
    set top [$block dbuToMicrons [[[$block findInst u_bank0] getBBox] yMin]]
    foreach edge [list [[[$block findInst u_bank0] getBBox] xMax] [[[$block findInst u_bank2] getBBox] xMin]] {
        set x [$block dbuToMicrons $edge]
        lappend junction_blockages [create_blockage -max_density $density \
            -region [list [expr {$x - $reach}] [expr {$bottom - $reach}] [expr {$x + $reach}] [expr {$top + $reach}]]]
    }
}

# first placement, for the order of the chains
global_placement -density $place_density

# spare islands and revision bits
# They stand fixed from the first placement on, and the spare flops join the core chains below.
if {[info exists spare_mix]} {
    source flow/common/spares.tcl
    set block [ord::get_db_block]
    if {[info exists revision_bits]} {
        place_revision_bits $revision_bits
    }
    spare_islands $spare_mix [[$block findBTerm core_clk_out] getNet] [[$block findBTerm scan_en] getNet] \
        $build/reports/spare_islands.txt
}

# scan chains
# Until the port buffers go in, the PLL output net also carries core_clk_out, so the core domain is
# known by that port's name.
set apb_first_port [expr {$scan_first_port + $core_scan_chains}]
set plan [dict create core_clk_out [scan_ports $scan_first_port $core_scan_chains] \
                      apb_pclk [scan_ports $apb_first_port $apb_scan_chains]]
set chains [scan_stitch $plan $scan_chain_limit $sync_first_stage]
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains {
    puts $report [join $chain "\t"]
}
close $report

# port buffers and the trees of the static test inputs
# buffer_ports leaves out inputs under case analysis, so test_mode and scan_en get trees of their own.
buffer_ports -inputs -outputs
puts "scan_en tree: [buffer_tree scan_en $test_tree_fanout $test_tree_buffer] levels"
puts "test_mode tree: [buffer_tree test_mode $test_tree_fanout $test_tree_buffer] levels"

# The top of each tree spans the die, which a port's own driver cannot carry, so one strong buffer
# stands at each port and drives it.
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {[$block dbuToMicrons [$box yMax]] + 2.0}]
    insert_buffer -buffer_cell $test_root_buffer -net $port -location [list $x $y] \
        -buffer_name ${port}_tree_root -net_name ${port}_tree_root
}

# Case analysis holds both inputs constant, so the timer sees no slew on their trees, and the
# repairs would shrink or rebuffer them freely. The trees keep their cells and nets as built.
if {![info exists test_tree_repair]} {
    set_dont_touch [get_cells {scan_en_tree* test_mode_tree*}]
    set_dont_touch [get_nets {scan_en scan_en_tree* test_mode test_mode_tree*}]
}

# timing-driven placement
global_placement -incremental -timing_driven -density $place_density
foreach blockage $junction_blockages {
    odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
if {[info exists test_tree_parasitics]} {
    # The trees are judged on the wires of a global route, because the placement estimate came a
    # third short of their routed nets.
    repair_design
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
}
if {[info exists test_tree_repair]} {
    # The trees are repaired first with the case analysis of both inputs lifted, and then kept.
    set test_inputs [get_ports {scan_en test_mode}]
    unset_case_analysis $test_inputs
    repair_design -slew_margin $test_tree_slew_margin
    set_case_analysis 0 $test_inputs
    foreach port {scan_en test_mode} {
        puts "$port tree: [hold_test_tree $port] cells held"
    }
} else {
    repair_design
}
detailed_placement
if {[info exists test_tree_parasitics]} {
    estimate_parasitics -placement
}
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
