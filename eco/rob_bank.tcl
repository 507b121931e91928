set start 6_final
set corners {ss ff}
set clock_tree_built 1
source flow/rob_bank/setup.tcl
set block [ord::get_db_block]
set out $::env(ECO_BANK)
file mkdir $out/reports

foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source eco/patch.tcl

# cells of 1.0
# Fill comes out for the new cells and goes back after them. Every other cell keeps its place and
# is set aside with its master, so that its nets are routed again where repair resizes it.
remove_fillers
set standing [standing_cells]
global_route -start_incremental

set counters {records duplicates out_of_window_count dropped_count path_gaps path_duplicates deferred_count commands}
set low_flops [dict create]
foreach counter $counters {
    set flops {}
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend flops [register "u_counters.$counter\[$bit\]\$_SDFF_PP0_"]
    }
    dict set low_flops $counter $flops
}

# where each counter stands
set counter_center [dict create]
foreach counter $counters {
    set x 0
    set y 0
    foreach inst [dict get $low_flops $counter] {
        lassign [center $inst] ix iy
        incr x $ix
        incr y $iy
    }
    set point [list [expr {$x / 32}] [expr {$y / 32}]]
    dict set counter_center $counter $point
    puts [format "counter %-20s at %.2f %.2f um" $counter \
              [$block dbuToMicrons [lindex $point 0]] [$block dbuToMicrons [lindex $point 1]]]
}

# reset tree
# The synchronized reset leaves the pin register inverted (u_input.reset_pin holds rst_n) and fans out
# through buffers and inverters. Each counter takes the nearest net of the tree that carries reset high.
proc reset_tree {net polarity} {
    set found [list [list $net $polarity]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[regexp {^BUF} $name]} {
            set next $polarity
        } elseif {[regexp {^INV} $name]} {
            set next [expr {!$polarity}]
        } else {
            continue
        }
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend found {*}[reset_tree $output $next]
        }
    }
    return $found
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [center [$iterm getInst]]
        }
    }
    error "[$net getName] has no driver"
}

set reset_nets {}
foreach item [reset_tree [pin_net [register {u_input.reset_pin$_DFF_P_}] QN] 1] {
    lassign $item net polarity
    if {$polarity} {
        lappend reset_nets $net
    }
}
set counter_reset [dict create]
foreach counter $counters {
    set best ""
    foreach net $reset_nets {
        set d [distance [driver_point $net] [dict get $counter_center $counter]]
        if {$best eq "" || $d < $best} {
            set best $d
            dict set counter_reset $counter $net
        }
    }
    puts "counter $counter: reset from [[dict get $counter_reset $counter] getName]"
}

# nets that the patch reads
# The patch takes the complement of each register bit, which is the flop's own output.
set step_registers {
    u_execute.count_record$_SDFF_PP0_ u_execute.count_duplicate$_SDFF_PP0_
    u_execute.count_out_of_window$_SDFF_PP0_ u_execute.count_dropped$_SDFF_PP0_
    u_execute.count_gap$_SDFF_PP0_ u_execute.count_path_duplicate$_SDFF_PP0_
    u_counters.deferred_late[0]$_SDFF_PP0_ u_execute.w_command$_SDFF_PP0_
}
set port_nets [dict create]
set index 0
foreach counter $counters step $step_registers {
    dict set port_nets "reset\[$index\]" [dict get $counter_reset $counter]
    dict set port_nets "step_n\[$index\]" [pin_net [register $step] QN]
    for {set bit 0} {$bit < 32} {incr bit} {
        set flop [lindex [dict get $low_flops $counter] $bit]
        dict set port_nets "low_n\[[expr {32 * $index + $bit}]\]" [pin_net $flop QN]
    }
    incr index
}
dict set port_nets late_high_n [pin_net [register {u_counters.deferred_late[1]$_SDFF_PP0_}] QN]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set port_nets "op_n\[$bit\]" [pin_net [register "u_execute.w_op\[$bit\]\$_DFF_P_"] QN]
    dict set port_nets "select_n\[$bit\]" [pin_net [register "u_execute.w_select\[$bit\]\$_DFF_P_"] QN]
}

# taps on port paths
# A register that also drives a port of the bank, as the last flop of a scan chain does, would see
# its path to the port slowed by the patch's load and wire, which the top budgets tighter than the
# bank. Such a tap takes a buffer beside the register.
proc drives_port {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [drives_port $output]} {
                return 1
            }
        }
    }
    return 0
}

set tap_insts {}
dict for {port net} $port_nets {
    if {![string match low_n* $port] || ![drives_port $net]} continue
    set name eco_counters_tap[llength $tap_insts]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
    [$tap findITerm A] connect $net
    set tapped [odb::dbNet_create $block $name]
    [$tap findITerm Y] connect $tapped
    dict set port_nets $port $tapped
    lassign [driver_point $net] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    lappend tap_insts $tap
    puts "tap on [$net getName] for $port"
}

# result bits 47:32 take the patch between their old next value and the register
set result_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [register "u_response.rsp_data\[[expr {$bit + 32}]\]\$_DFFE_PP_"]
    lappend result_flops $flop
    dict set port_nets "result_low\[$bit\]" [pin_net $flop D]
    set net [odb::dbNet_create $block [flat_name "eco_counters_result\[$bit\]"]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $net
    dict set port_nets "result\[$bit\]" $net
}

# patch cells
# The patch holds the upper half of the counters and the read path. Its registers take the names that
# synthesis of the patched RTL gives them, and are clocked below.
proc counter_register {name} {
    regexp {^(\w+)\[(\d+)\]} $name -> counter bit
    return "u_counters.$counter\[$bit\]\$_SDFF_PP0_"
}
set patch_insts [patch_cells $::env(ECO_PATCH) $port_nets clock eco_counters_ counter_register]
set patch_flops [dict create]
foreach inst $patch_insts {
    if {[regexp {^u_counters\.(\w+)\\?\[} [$inst getName] -> counter]} {
        dict lappend patch_flops $counter $inst
    }
}
puts "patch: [llength $patch_insts] cells, [llength [join [dict values $patch_flops]]] registers"

# first places
# Each register starts where its counter stands, and the other cells between the pins they join.
set location [dict create]
foreach inst $patch_insts {
    dict set location $inst [dict get $counter_center deferred_count]
}
dict for {counter flops} $patch_flops {
    foreach flop $flops {
        dict set location $flop [dict get $counter_center $counter]
    }
}
set location [first_places $patch_insts $location [join [dict values $patch_flops]]]
legalize $standing
foreach tap $tap_insts {
    dict set location $tap [driver_point [[$tap findITerm A] getNet]]
}
lappend patch_insts {*}$tap_insts
set moved 0
foreach inst $patch_insts {
    set moved [expr {max($moved, [distance [center $inst] [dict get $location $inst]])}]
}
puts "patch legalized, largest move [$block dbuToMicrons $moved] um"

# clock and scan enable
# A new register hangs on a leaf of its counter's clock tree, where the low bits sit behind clones of
# one clock gate. Each register takes the leaf that is least loaded for the distance, so that no
# gate clone drives many more registers than in 1.0, and the scan enable of the nearest scan flop.
# A leaf that clocks a register of a port path is left alone where the counter has others, because
# the top budgets those paths tighter than the bank.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $patch_insts $inst] < 0} {
        lappend scan_flops $inst
    }
}
proc sinks {net} {
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}
set leaf_spread [$block micronsToDbu 10.0]
dict for {counter flops} $patch_flops {
    set leaves [lsort -unique [lmap low [dict get $low_flops $counter] { pin_net $low CLK }]]
    set port_leaves {}
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] {
            set sink [$iterm getInst]
            if {[string match SDFH* [[$sink getMaster] getName]] && [drives_port [pin_net $sink QN]]} {
                lappend port_leaves $leaf
            }
        }
    }
    if {[llength $port_leaves] < [llength $leaves]} {
        set leaves [lmap leaf $leaves { expr {$leaf in $port_leaves ? [continue] : $leaf} }]
    }
    foreach flop $flops {
        set best ""
        foreach leaf $leaves {
            set cost [expr {[sinks $leaf] + double([distance [center $flop] [driver_point $leaf]]) / $leaf_spread}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set chosen $leaf
            }
        }
        [$flop findITerm CLK] connect $chosen
        [$flop findITerm SE] connect [pin_net [nearest [center $flop] $scan_flops] SE]
    }
    puts "counter $counter: [llength $leaves] leaves, [lmap leaf $leaves { sinks $leaf }] registers"
}

# scan chains
# A chain is traced from its scan input through buffers and inverters to the scan input of each flop
# in turn, up to its scan output.
proc chain_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            }
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[chain_loads $output]
            }
        }
    }
    return $loads
}

set chains {}
set chain_of [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set chain {}
    set loads [chain_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $loads]} {
        if {[llength $loads] != 1} {
            error "chain $index forks after [llength $chain] flops"
        }
        set flop [lindex $loads 0]
        lappend chain $flop
        dict set chain_of $flop $index
        set loads [chain_loads [pin_net $flop QN]]
    }
    lappend chains $chain
}
puts "chains of 1.0: [lmap chain $chains { llength $chain }]"

set growth [dict create]
dict for {counter flops} $patch_flops {
    set flops [lsort -command {apply {{a b} {
        regexp {\[(\d+)\\?\]} [$a getName] -> x
        regexp {\[(\d+)\\?\]} [$b getName] -> y
        expr {$x - $y}
    }}} $flops]
    foreach group [list [lrange $flops 0 7] [lrange $flops 8 15]] {
        set x 0
        set y 0
        foreach flop $group {
            lassign [center $flop] fx fy
            incr x $fx
            incr y $fy
        }
        set point [list [expr {$x / 8}] [expr {$y / 8}]]
        set best ""
        dict for {inst chain} $chain_of {
            if {[dict exists $growth $chain] && [dict get $growth $chain] >= 4} continue
            if {[string match $sync_first_stage [$inst getName]]} continue
            set d [distance $point [center $inst]]
            if {$best eq "" || $d < $best} {
                set best $d
                set next $inst
            }
        }
        set chain [dict get $chain_of $next]
        dict incr growth $chain

        # previous link into the first of the group, the group in bit order, and the last into the flop
        set link [pin_net $next SI]
        [$next findITerm SI] disconnect
        foreach flop $group {
            [$flop findITerm SI] connect $link
            set link [pin_net $flop QN]
        }
        [$next findITerm SI] connect $link

        set members [lindex $chains $chain]
        set at [lsearch -exact $members $next]
        lset chains $chain [linsert $members $at {*}$group]
        puts "chain $chain: eight of $counter ahead of [$next getName]"
    }
}

# chain report in the form of the 1.0 flow, traced again through the new links
set report [open $out/reports/scan_chains.txt w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set count 0
    set loads [chain_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $loads] == 1} {
        if {[lindex $loads 0] ne [lindex $chains $index $count]} {
            error "chain $index differs from its plan at flop $count"
        }
        incr count
        set loads [chain_loads [pin_net [lindex $loads 0] QN]]
    }
    if {$count != [llength [lindex $chains $index]] || $count > $scan_chain_limit} {
        error "chain $index holds $count flops"
    }
    puts $report [join [list "scan_in\[$index\]" "scan_out\[$index\]" core_clk $count] "\t"]
}
close $report
puts "chains of 1.1: [lmap chain $chains { llength $chain }]"
global_connect

# repair on the new nets
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair of the patch
# Repair is held to failing ends, and the cells of 1.0 are out of its reach, so that they keep
# their places and sizes. Their worst hold stands above the margin.
set keep {-skip_cell_moves -skip_pin_swap -skip_remap -skip_placing_again -skip_last_gasp}
hold_standing $standing 1
repair_design
repair_timing -setup -few_cells -setup_margin 0 {*}$keep
repair_timing -hold -hold_margin 5 -hold_missed_only {*}$keep
hold_standing $standing 0
legalize $standing

# nets to route again
unwire_changed $standing
global_route -end_incremental -verbose -congestion_report_file $out/reports/5_eco_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $out/reports/5_eco_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $out/reports/5_eco_hold.rpt
report_design_area

write_db $out/5_eco.odb

# fill and detailed route
fill_and_route $fill_cells $out/reports/5_route_drc.rpt $top_layer

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $out/5_route.odb
write_def $out/5_route.def
