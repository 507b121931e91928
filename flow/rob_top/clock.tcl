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

# a clock tree path of a block's clock pin from its Liberty (kind min or max), rising, at the given slew
proc liberty_tree_path {file pin kind slew} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -indices [format {pin\s*\(\s*"?%s"?\s*\)\s*\{} $pin] $text found]} {
        error "$file has no pin $pin"
    }
    set body [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body next]} {
        set body [string range $body 0 [lindex $next 0]]
    }
    set pattern {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"\s*\)}
    if {![regexp [format $pattern $kind] $body -> template values]} {
        error "$file has no ${kind}_clock_tree_path on $pin"
    }
    set pattern {lu_table_template\s*\(\s*%s\s*\)\s*\{\s*variable_1\s*:\s*input_net_transition\s*;\s*index_1\s*\(\s*"([^"]+)"\s*\)}
    if {![regexp [format $pattern $template] $text -> index]} {
        error "$file has no slew index for template $template"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    if {[llength $slews] != [llength $delays]} {
        error "$file: template $template and the ${kind}_clock_tree_path table of $pin differ in length"
    }
    if {[llength $slews] == 1} {
        return [lindex $delays 0]
    }
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set x0 [lindex $slews [expr {$i - 1}]]
    set x1 [lindex $slews $i]
    set y0 [lindex $delays [expr {$i - 1}]]
    set y1 [lindex $delays $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# mean rising arrival at the clock pins of the top's own flops
proc register_arrival {} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter is_clock] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "core_clk reaches no register"
    }
    return [expr {$sum / $count}]
}

proc bank_arrival {pins} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [get_property [get_pins [pin_names [list $iterm]]] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# one buffer ahead of a trunk buffer, beside it
proc delay_buffer {inst name} {
    set block [ord::get_db_block]
    lassign [location $inst] x y
    set buffer [insert_buffer -buffer_cell $::clock_pad_buffer -load_pins [pin_names [list [$inst findITerm A]]] \
                    -location [list [expr {$x - 1.0}] $y] -buffer_name $name -net_name $name]
    $block findInst [get_full_name $buffer]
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
set bank_branches {}
set root [clock_buffer [concat $tree_loads $bank_clock_pins] [list [expr {$clkout_x - 1.0}] [expr {$keepout_top + 1.0}]] clock_root]
set middle [clock_buffer [concat $tree_loads $bank_clock_pins] [list $spine_x $middle_y] clock_middle]
foreach iterm $bank_clock_pins {
    set box [$iterm getBBox]
    set pin_x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
    set pin_y [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {$pin_x < $spine_x ? $pin_x + 2.0 : $pin_x - 2.0}]
    lappend bank_branches [clock_buffer [list $iterm] [list $x $pin_y] clock_[[$iterm getInst] getName]]
}
set tap [clock_buffer $tree_loads [list $spine_x [expr {$middle_y + 2.0}]] clock_registers]
lappend trunk $root $middle $tap {*}$bank_branches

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
# The register tap, apb_clk and ref_clk. Every clock gate is a sink of its tree, which balances the gated
# branches against the rest, and drives its few registers or its SRAM clock pin directly. Trees
# built behind the gates as well would be timed apart, about 55 ps later than the ungated registers.
# ref_clk clocks the PLL control registers beside REFCLK.
set tree_nets [list [[[$tap findITerm Y] getNet] getName] [[[$block findBTerm apb_pclk] getNet] getName] \
                   [[[$block findBTerm ref_clk] getNet] getName]]

# tree
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -max_skew $clock_max_skew

# bank branches against the register tree
# A bank's registers are clocked its insertion delay after its clock pin. The target for the
# top's registers at SS is the bank pins' arrival plus the bank's max clock tree path from its
# Liberty, because the bank's port registers, which face the top's, sit at that end: aimed at the
# middle of the min and max paths, they came 28 to 30 ps after the top's. Buffers go ahead of the register tap while the registers are early,
# or ahead of every bank branch while they are late, each moving its side by about one step.
set clock_tree_built 1
read_constraints
estimate_parasitics -placement
set bank_slew [get_property [get_pins [pin_names [lrange $bank_clock_pins 0 0]]] slew_max_rise]
set insertion_min [liberty_tree_path $::env(ROB_BANK_LIB_SS) core_clk min $bank_slew]
set insertion_max [liberty_tree_path $::env(ROB_BANK_LIB_SS) core_clk max $bank_slew]
set insertion $insertion_max
set pads {}
for {set step 0} {1} {incr step} {
    set registers [register_arrival]
    set banks [bank_arrival $bank_clock_pins]
    set offset [expr {$registers - $banks - $insertion}]
    if {abs($offset) <= $clock_balance_window} break
    if {$step == $clock_pad_limit} {
        error [format "registers still %.1f ps off the bank registers after %d pads" $offset $step]
    }
    if {$offset < 0} {
        lappend pads [delay_buffer $tap clock_pad_registers$step]
    } else {
        foreach branch $bank_branches {
            lappend pads [delay_buffer $branch clock_pad_[$branch getName]_$step]
        }
    }
    estimate_parasitics -placement
}
set report [open $build/reports/4_cts_balance.rpt w]
puts $report [format "bank insertion at SS from %s: min %.1f ps, max %.1f ps, at %.1f ps slew" \
                  $::env(ROB_BANK_LIB_SS) $insertion_min $insertion_max $bank_slew]
puts $report [format "bank clock pins %.1f ps, bank registers %.1f ps, top registers %.1f ps, %d pad buffers" \
                  $banks [expr {$banks + $insertion}] $registers [llength $pads]]
close $report
detailed_placement
foreach inst $pads {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [list $root $middle {*}$pads] { [[$inst findITerm Y] getNet] getName }]

# timing behind the tree, in function and shift
set modes {func shift}
read_constraints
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
foreach scene [timing_scenes] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 > $build/reports/4_cts_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 > $build/reports/4_cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/4_cts_limits.rpt
report_design_area

write_db $build/4_cts.odb
write_def $build/4_cts.def
