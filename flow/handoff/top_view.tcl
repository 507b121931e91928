set corner $::env(VIEW_CORNER)
set top $::env(TOP_BUILD)
set bank_view $::env(BANK_VIEW)
set out $::env(VIEW_OUT)

# libraries of one corner
# Each corner is written in a session of its own, because with several loaded every view takes the
# clock-to-output of the slow one. The bank comes in as the hand-off's view of the same corner.
define_corners $corner
foreach lib [list {*}$::env([string toupper $corner]_LIBS) {*}$::env(MACRO_LIBS) views/pll/rob_pll_$corner.lib $bank_view] {
    read_liberty $lib
}

read_db $top/6_final.odb
set clock_tree_built 1
read_sdc sdc/rob_top.view.sdc
read_spef $top/6_final.spef

# The timer's settings make the inputs of a gate switch one by one, also where they carry one signal,
# as sign-off's timer takes them (tools/README.rst).
source $::env(VIEW_TIMER_SETTINGS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PLL output as a port
# The timing model writes arcs only to clocks that enter at a port, and core_clk starts at the PLL
# inside the block. In this session, which writes no layout, the PLL's output net is driven from a
# port of its own with the slew that the PLL gives it, and flow/handoff/liberty.py then moves the
# port's arcs to core_clk_out.
set pll_out [get_pins u_pll/CLKOUT]
set slews {}
foreach side {max min} {
    foreach edge {rise fall} {
        dict set slews $side $edge [get_property $pll_out slew_${side}_$edge]
    }
}
set block [ord::get_db_block]
set clkout [[$block findInst u_pll] findITerm CLKOUT]
set root [$clkout getNet]
$clkout disconnect
set source [odb::dbBTerm_create $root core_clk_source]
$source setIoType INPUT
$source setSigType CLOCK

create_clock -name core_clk -period 1250 [get_ports core_clk_source]
create_generated_clock -name core_clk_out -source [get_ports core_clk_source] -divide_by 1 [get_ports core_clk_out]
set_propagated_clock [get_clocks {core_clk core_clk_out}]
foreach side {max min} {
    foreach edge {rise fall} {
        set_input_transition -$side -$edge [dict get $slews $side $edge] [get_ports core_clk_source]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# rising edge of core_clk at the PLL output and at core_clk_out
set clock [open $out/rob_top_$corner.clock w]
foreach side {max min} {
    puts $clock "slew_$side [dict get $slews $side rise]"
    puts $clock "arrival_$side [get_property [get_ports core_clk_out] arrival_${side}_rise]"
}
close $clock

write_timing_model -library_name rob_top_$corner $out/rob_top_$corner.model.lib
