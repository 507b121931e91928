set start 3_place
set corners {ss ff}
source flow/rob_top/setup.tcl
set block [ord::get_db_block]

proc location {inst} {
    set block [ord::get_db_block]
    set box [$inst getBBox]
    list [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_names {iterms} {
    lmap iterm $iterms { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
}

# floorplan marks
set pll [$block findInst u_pll]
set keepout [lindex [[$block findRegion pll_keepout] getBoundaries] 0]
set keepout_top [$block dbuToMicrons [$keepout yMax]]
set bank_clock_pins {}
foreach {name row side orientation} $bank_places {
    lappend bank_clock_pins [[$block findInst $name] findITerm core_clk]
}
set spine_x [expr {([lindex [location [$block findInst u_bank0]] 0] + [lindex [location [$block findInst u_bank2]] 0]) / 2}]
set middle_y [expr {([lindex [location [$block findInst u_bank0]] 1] + [lindex [location [$block findInst u_bank1]] 1]) / 2}]

# loads of core_clk
# core_clk_out leaves from the PLL output itself, through its port buffer. Every other load moves
# behind the root buffer.
set clkout [$pll findITerm CLKOUT]
set root_net [$clkout getNet]
set port_driver NULL
foreach iterm [[[$block findBTerm core_clk_out] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set port_driver [$iterm getInst]
    }
}
set tree_loads {}
foreach iterm [$root_net getITerms] {
    if {$iterm eq $clkout || $iterm in $bank_clock_pins || [$iterm getInst] eq $port_driver} continue
    lappend tree_loads $iterm
}

# root, trunk and branches
# One root buffer stands just north of the keep-out, in line with CLKOUT. The trunk runs north along
# the spine to its middle, where one buffer drives a branch buffer beside each bank's clock pin and
# the tap of the tree for the top's registers. The SRAM clock gates are sinks of that tree, so the
# SRAMs are clocked with the registers around them.
proc clock_buffer {loads location name} {
    set inst [insert_buffer -buffer_cell $::clock_trunk_buffer -load_pins [pin_names $loads] -location $location \
                  -buffer_name $name -net_name $name]
    [ord::get_db_block] findInst [get_full_name $inst]
}
set clkout_box [$clkout getBBox]
set clkout_x [$block dbuToMicrons [expr {([$clkout_box xMin] + [$clkout_box xMax]) / 2}]]
set trunk {}
set root [clock_buffer [concat $tree_loads $bank_clock_pins] [list [expr {$clkout_x - 1.0}] [expr {$keepout_top + 1.0}]] clock_root]
set middle [clock_buffer [concat $tree_loads $bank_clock_pins] [list $spine_x $middle_y] clock_middle]
foreach iterm $bank_clock_pins {
    set box [$iterm getBBox]
    set pin_x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {$pin_x < $spine_x ? $pin_x + 2.0 : $pin_x - 2.0}]
    lappend trunk [clock_buffer [list $iterm] [list $x $pin_y] clock_[[$iterm getInst] getName]]
}
set tap [clock_buffer $tree_loads [list $spine_x [expr {$middle_y + 2.0}]] clock_registers]
lappend trunk $root $middle $tap

# core_clk_out
# The port buffer stands at the south edge, about 80 um of wire around the keep-out from CLKOUT, which
# would load the PLL output past its 15 fF. A buffer beside CLKOUT drives that wire instead.
if {$port_driver eq "NULL"} {
    error "core_clk_out has no port buffer"
}
lappend trunk [clock_buffer [list [$port_driver findITerm A]] [list [expr {$clkout_x + 1.0}] [expr {$keepout_top + 1.0}]] clock_port]
detailed_placement
foreach inst $trunk {
    $inst setPlacementStatus FIRM
}

# nets that get a tree
# The register tap and apb_clk. Every clock gate is a sink of its tree, which balances the gated
# branches against the rest, and drives its few registers or its SRAM clock pin directly. Trees
# built behind the gates as well would be timed apart, about 55 ps later than the ungated registers.
set tree_nets [list [[[$tap findITerm Y] getNet] getName] [[[$block findBTerm apb_pclk] getNet] getName]]

# tree
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -max_skew $clock_max_skew
set_dont_touch [lmap inst [list $root $middle] { [[$inst findITerm Y] getNet] getName }]

# timing behind the tree
set clock_tree_built 1
read_sdc sdc/$design.func.sdc
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin
detailed_placement
check_placement

# reports
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_latency > $build/reports/4_cts_latency.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 > $build/reports/4_cts_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 > $build/reports/4_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts_limits.rpt
report_design_area

write_db $build/4_cts.odb
write_def $build/4_cts.def
