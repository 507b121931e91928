set start 3_place
set corners {ss ff}
source flow/rob_bank/setup.tcl
source flow/common/scan.tcl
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
# A gate takes about 65 ps from its clock pin to the 25 fF of an SRAM clock pin, so on a leaf of
# the tree the SRAM captures well after its registers launch and every input needs hold buffers
# for the SRAM's 50 ps of hold. The two gates of each SRAM get a stronger size and a clock buffer of
# their own, which taps the tree at the deepest level where the SRAM clock leads the mean register
# arrival by sram_clock_lead, or at the root where no level does. The buffer stands beside the
# tapped buffer, so the long wire loads the new branch and not the register tree.
proc pin_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc clock_buffer_driver {net} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::clock_buffer} {
        return $driver
    }
    return NULL
}

# long SRAM branches
# Where the gates stand farther from the tapped buffer than sram_branch_length, the whole wire
# hangs on the branch buffer and the gates' clock pins see a slow edge. The buffer then moves to
# the midpoint, so that the tapped net and the branch each take half of the wire.
proc branch_midpoint {buffer gates} {
    if {![info exists ::sram_branch_length]} {
        return
    }
    set dbu [$::block getDbUnitsPerMicron]
    lassign [$buffer getLocation] buffer_x buffer_y
    set gate_x [expr {[tcl::mathop::+ {*}[lmap gate $gates { [$gate getBBox] xCenter }]] / [llength $gates]}]
    set gate_y [expr {[tcl::mathop::+ {*}[lmap gate $gates { [$gate getBBox] yCenter }]] / [llength $gates]}]
    set length [expr {double(abs($gate_x - $buffer_x) + abs($gate_y - $buffer_y)) / $dbu}]
    if {$length > $::sram_branch_length} {
        $buffer setLocation [expr {($buffer_x + $gate_x) / 2}] [expr {($buffer_y + $gate_y) / 2}]
    }
}

# propagated clocks
set clock_tree_built 1
read_sdc sdc/$design.sdc
estimate_parasitics -placement
set arrivals [lmap inst [scan_flops] { pin_arrival [$inst findITerm CLK] }]
set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock: mean register arrival %.1f ps" $register_arrival]

# SRAM branches
foreach {rclk rclk_net wclk wclk_net} $sram_clocks {
    set sram [[$rclk getInst] getName]
    set gates [lmap net [list $rclk_net $wclk_net] { [net_driver $net] getInst }]
    set clock_pins {}
    foreach gate $gates {
        $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
        set pin [$gate findITerm CLK]
        lappend clock_pins $pin [$pin getNet]
    }
    set leaf_driver [clock_buffer_driver [lindex $clock_pins 1]]
    if {$leaf_driver eq "NULL"} {
        error "the clock gates of $sram hang on no clock buffer"
    }
    set net [[[$leaf_driver getInst] findITerm A] getNet]
    set driver [clock_buffer_driver $net]
    if {$driver eq "NULL"} {
        error "the clock gates of $sram hang one level below the root"
    }
    set buffer_master [[ord::get_db] findMaster $clock_buffer]
    set branch_name [string map {\\ "" [ "" ] "" . _} $sram]_clock
    while {1} {
        set buffer [odb::dbInst_create $block $buffer_master ${branch_name}_buffer]
        set branch [odb::dbNet_create $block $branch_name]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation {*}[[$driver getInst] getLocation]
        branch_midpoint $buffer $gates
        $buffer setPlacementStatus PLACED
        foreach {pin leaf} $clock_pins {
            $pin disconnect
            $pin connect $branch
        }
        estimate_parasitics -placement
        set arrival [tcl::mathfunc::max [pin_arrival $rclk] [pin_arrival $wclk]]
        set upper [[[$driver getInst] findITerm A] getNet]
        set upper_driver [clock_buffer_driver $upper]
        if {$arrival <= $register_arrival - $sram_clock_lead || $upper_driver eq "NULL"} {
            break
        }
        foreach {pin leaf} $clock_pins {
            $pin disconnect
            $pin connect $leaf
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch
        set net $upper
        set driver $upper_driver
    }
    puts [format "clock: %s taps %s, SRAM clock at %.1f ps" $sram [$net getName] $arrival]
}
global_connect

# timing behind the tree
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
