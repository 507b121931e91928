set start 3_place
set corners {ss ff}
source flow/rob_bank/setup.tcl
set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from the
# registers that feed them, so their clock pins are taken off before the tree and hung back on
# their clock gates after it.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# tree
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable \
    -max_skew $clock_max_skew
foreach {iterm net} $sram_clocks {
    $iterm connect $net
}

# SRAM clock gates
# A gate of the smallest size takes about 200 ps to drive the 25 fF of an SRAM clock pin, which
# puts the SRAM far behind its registers and costs thousands of hold buffers on its inputs. The
# gates get a stronger size and move up one level of the tree, so the SRAM clock arrives with
# the registers.
foreach {iterm net} $sram_clocks {
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
        set clock_pin [$gate findITerm CLK]
        foreach leaf [[$clock_pin getNet] getITerms] {
            set buffer [$leaf getInst]
            if {[$leaf isOutputSignal] && [[$buffer getMaster] getName] eq $clock_buffer} {
                set parent [[$buffer findITerm A] getNet]
                $clock_pin disconnect
                $clock_pin connect $parent
                break
            }
        }
    }
}

# timing behind the tree
set clock_tree_built 1
read_sdc sdc/$design.sdc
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
