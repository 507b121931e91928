set start 6_final
set corners {ss ff}
set modes {func shift}
set clock_tree_built 1
source flow/rob_top/setup.tcl
source eco/patch.tcl
set block [ord::get_db_block]
set out $::env(ECO_TOP)

# the bank's ECO views stand in for the 1.0 ones, so the top is timed on them from the start
read_spef $build/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 10

# cells of 1.0
remove_fillers
set standing [standing_cells]
global_route -start_incremental

# the APB inputs after their port buffers
proc port_signal {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

set port_nets [dict create]
for {set bit 0} {$bit < 12} {incr bit} {
    dict set port_nets "address\[$bit\]" [port_signal "apb_paddr\[$bit\]"]
}
dict set port_nets select [port_signal apb_psel]
dict set port_nets write [port_signal apb_pwrite]

# the two low bits of the read word take the patch between their old next value and the register
set read_flops {}
for {set bit 0} {$bit < 2} {incr bit} {
    set flop [register "u_apb_regs.read_word\[$bit\]\$_DFF_P_"]
    lappend read_flops $flop
    dict set port_nets "word_low\[$bit\]" [pin_net $flop D]
    set net [odb::dbNet_create $block [flat_name "eco_identification_word\[$bit\]"]]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $net
    dict set port_nets "word\[$bit\]" $net
}

# patch cells beside the read word
set patch_insts [patch_cells $::env(ECO_PATCH) $port_nets {} eco_identification_ {}]
puts "patch: [llength $patch_insts] cells"
set location [dict create]
foreach inst $patch_insts {
    dict set location $inst [center [lindex $read_flops 0]]
}
first_places $patch_insts $location {}
legalize $standing

# repair of the patch, with the cells of 1.0 out of its reach
estimate_parasitics -placement
hold_standing $standing 1
repair_design
repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves
hold_standing $standing 0
legalize $standing

unwire_changed $standing
global_route -end_incremental -verbose
write_db $out/5_eco.odb

# fill and detailed route
fill_and_route $fill_cells $out/reports/5_route_drc.rpt $top_layer
write_db $out/5_route.odb

# parasitics and reports
# The top's final stage writes into the 1.0 build alone, so its extraction and reports are given
# here again for the ECO build.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach scene [timing_scenes] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 > $out/reports/6_final_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 > $out/reports/6_final_hold_$scene.rpt
}
report_clock_skew > $out/reports/6_final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/6_final_limits.rpt
report_design_area
check_placement
foreach net {VDD VSS VDD_PLL VSS_PLL} {
    check_power_grid -net $net -dont_require_terminals
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/6_final.logic.v
