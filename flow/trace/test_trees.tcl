set start $::env(TRACE_START)
set corners ss
set clock_tree_built [expr {$start ne "3_place"}]
set level $::env(TRACE_LEVEL)
source flow/$level/setup.tcl
source flow/trace/paths.tcl
set block [ord::get_db_block]

# parasitics of the mode under trial; the global route stays in this session
# The placement stage estimated its wires with the test inputs still constant, so the mode placement
# does the same, and placement_free estimates them with the case analysis lifted first.
if {$::env(TRACE_PARASITICS) eq "placement_free"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}
switch -- $::env(TRACE_PARASITICS) {
    placement -
    placement_free {
        estimate_parasitics -placement
    }
    global_route {
        set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extracted {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $build/$start.spef
        read_spef $build/$start.spef
    }
}
if {$::env(TRACE_PARASITICS) ne "placement_free"} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc worst_pin_slew {pin} {
    tcl::mathfunc::max {*}[lmap property {slew_max_rise slew_max_fall} { get_property $pin $property }]
}

set report [open $build/reports/test_trees.txt w]
puts $report [join {load net driver driver_input_slew fanout length worst_load_slew worst_load} "\t"]
foreach load $::env(TRACE_LOADS) {
    set iterm [$block findITerm $load]
    if {$iterm eq "NULL"} {
        error "no pin $load in $start"
    }
    set net [$iterm getNet]
    set driver {}
    set worst 0
    set worst_load {}
    foreach term [$net getITerms] {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {[$term isOutputSignal]} {
            set driver $term
            continue
        }
        set slew [worst_pin_slew $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_load [get_full_name $pin]
        }
    }
    set driver_inst [$driver getInst]
    set input [lindex [lmap term [$driver_inst getITerms] { expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : [continue]} }] 0]
    set input_slew [worst_pin_slew [get_pins [$driver_inst getName]/[[$input getMTerm] getName]]]
    puts $report [join [list $load [$net getName] "[$driver_inst getName] [[$driver_inst getMaster] getName]" \
                            [format %.1f $input_slew] [expr {[llength [$net getITerms]] - 1}] [net_length $net] \
                            [format %.1f $worst] $worst_load] "\t"]
    report_net -digits 2 [$net getName] >> $build/reports/test_tree_nets.txt
}
close $report
