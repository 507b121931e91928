set clock_tree_built 1

if {[info exists ::env(VIEW_CORNER)]} {
    # timing view
    # Each corner's view is written in a session of its own, because with several corners loaded
    # every view takes the clock-to-output of the slow one.
    set start 6_final
    set corners [list $::env(VIEW_CORNER)]
    set sdc_file sdc/rob_bank.view.sdc
    source flow/rob_bank/setup.tcl
    read_spef $build/6_final.spef
    write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $build/final/${design}_$::env(VIEW_CORNER).lib
} else {
    set start [expr {[info exists ::env(BANK_FINAL_FROM)] ? $::env(BANK_FINAL_FROM) : "5_route"}]
    set corners {ss ff}
    source flow/rob_bank/setup.tcl

    # hand-off views
    # They are written ahead of extraction, which drops the router's patches from the database.
    write_db $build/6_final.odb
    write_def $build/6_final.def
    write_verilog $build/6_final.v
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/6_final.logic.v
    file mkdir $build/final
    write_abstract_lef -bloat_occupied_layers $build/final/$design.lef

    # parasitics
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/6_final.spef
    foreach corner $corners {
        read_spef -corner $corner $build/6_final.spef
    }

    # reports
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    foreach corner $corners {
        report_checks -path_delay max -corner $corner -group_path_count 5 > $build/reports/6_final_setup_$corner.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 > $build/reports/6_final_hold_$corner.rpt
    }
    report_tns -digits 1
    report_clock_skew > $build/reports/6_final_skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_limits.rpt
    report_design_area
    check_placement
    check_power_grid -net VDD
    check_power_grid -net VSS
    write_sdc $build/6_final.sdc
}
