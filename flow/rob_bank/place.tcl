set start 2_floorplan
set corners ss
source flow/rob_bank/setup.tcl
source flow/common/scan.tcl

# window channel
# The channel between the window SRAMs holds the R1, X and W registers beside the pins of the
# window SRAMs, so the placer is held to a lower density there. The blockage serves global placement
# only, because the legalizer refuses the taps that stand under it. The window SRAMs that face east
# (MY) form its west side, those that face west its east side.
set block [ord::get_db_block]
set west {}
set east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master || ![regexp {window} [$inst getName]]} continue
    if {[$inst getOrient] eq "MY"} {
        lappend west [$inst getBBox]
    } else {
        lappend east [$inst getBBox]
    }
}
set x0 [expr {[tcl::mathfunc::max {*}[lmap box $west { $box xMax }]] + [$block micronsToDbu $sram_pin_keepout]}]
set x1 [expr {[tcl::mathfunc::min {*}[lmap box $east { $box xMin }]] - [$block micronsToDbu $sram_pin_keepout]}]
set y0 [tcl::mathfunc::min {*}[lmap box $west { $box yMin }]]
set y1 [tcl::mathfunc::max {*}[lmap box $west { $box yMax }]]
set channel_blockage [create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] { $block dbuToMicrons $value }] \
                          -max_density $window_channel_density]

# every tied pin gets a tie cell of its own, rather than a tree of buffers behind one
repair_tie_fanout -separation $tie_separation

# first placement, for the order of the chains
global_placement -density $place_density

# spare islands
# They stand fixed from the first placement on, and their flops join the chains below.
if {[info exists spare_mix]} {
    source flow/common/spares.tcl
    spare_islands $spare_mix [[$block findBTerm core_clk] getNet] [[$block findBTerm scan_en] getNet] \
        $build/reports/spare_islands.txt
}

# scan chains
set chains [scan_stitch [dict create core_clk [scan_ports 0 $scan_chain_count]] $scan_chain_limit $sync_first_stage]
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

# timing-driven placement
global_placement -incremental -timing_driven -density $place_density
odb::dbBlockage_destroy $channel_blockage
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
    # The static test inputs are constants under case analysis, so the repair would see no slew on
    # their trees, while sign-off limits it in both modes. Case analysis is lifted for this repair.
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
check_power_grid -net VDD
check_power_grid -net VSS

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
if {[file size $build/reports/3_place_check_setup.rpt] > 0} {
    error "the constraints leave paths untimed, see $build/reports/3_place_check_setup.rpt"
}
if {[info exists loop_endpoints]} {
    # the X loop's own ends, apart from the level's worst
    set loop_pins [get_pins [lmap pattern $loop_endpoints { string cat $pattern /D }]]
    set loop_path [lindex [find_timing_paths -path_delay max -to $loop_pins -group_path_count 1] 0]
    puts [format "loop: worst slack %.1f ps at %s, %d ends" [get_property $loop_path slack] \
              [get_full_name [get_property $loop_path endpoint]] [llength $loop_pins]]
    report_checks -path_delay max -to $loop_pins -group_path_count 10 -format end > $build/reports/3_place_loop_ends.rpt
    report_checks -path_delay max -to $loop_pins -fields {slew capacitance fanout} > $build/reports/3_place_loop_paths.rpt
}

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $build/3_place.v

# congestion, from a trial global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $build/reports/3_place_congestion.rpt
