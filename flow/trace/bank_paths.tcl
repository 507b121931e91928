set start $::env(TRACE_START)
set corners {ss ff}
set clock_tree_built [expr {$start ne "3_place"}]
source flow/rob_bank/setup.tcl
source flow/trace/paths.tcl

# parasitics as the stage's own reports had them
switch -- $start {
    3_place -
    4_cts {
        estimate_parasitics -placement
    }
    5_route -
    5_eco {
        set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $build/$start.spef
        foreach corner $corners {
            read_spef -corner $corner $build/$start.spef
        }
    }
    6_final {
        foreach corner $corners {
            read_spef -corner $corner $build/6_final.spef
        }
    }
}

set report [open $build/reports/paths.txt w]
puts $report [format "%s: worst slack %.1f ps, cells by threshold %s" $start [worst_slack -max] [vt_counts]]
puts $report ""
foreach pin {u_counters.dropped_count\[47\]$_SDFF_PP0_/D u_acknowledge_buffer.count\[4\]$_SDFF_PP0_/D} {
    write_path $report $pin ss
}
close $report
report_checks -path_delay max -corner ss -through [get_pins {u_counters.dropped_count\[47\]$_SDFF_PP0_/D}] \
    -fields {slew capacitance fanout} -digits 1 > $build/reports/dropped_count.rpt
report_checks -path_delay max -corner ss -through [get_pins {u_acknowledge_buffer.count\[4\]$_SDFF_PP0_/D}] \
    -fields {slew capacitance fanout} -digits 1 > $build/reports/acknowledge_count.rpt
