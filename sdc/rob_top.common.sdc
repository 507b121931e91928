# clock quality
# the setup uncertainty holds the PLL's 20 ps period jitter
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM and PLL views are typical-only estimates, so they carry twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */rob_pll}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */rob_pll}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# core_clk and apb_clk
# The two clocks have no phase relation. Every path between them ends on a two-flop synchronizer or on a
# register that the mailbox handshake holds stable, so it is bounded to one core period instead of timed
# against an arbitrary edge pair, and has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# apb_clk to the PLL control registers
# PLL_CONTROL.pll_reset enters a two-flop synchronizer on ref_clk, and the multiplier is loaded into the
# CFG register only while RESET already holds the PLL, after software has written it. Both are bounded to
# one core period instead of timed against an arbitrary edge pair, and have no hold check. The registers
# that drive BYPASS, RESET and CFG are timed against REFCLK by the PLL's own checks.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]

# PLL lock
# LOCK is asynchronous and has no arc from the reference, so it starts no hold check. It enters the reset
# control, whose synchronizers release the core reset, and forces the port valids and readies low directly,
# so it is bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_pins u_pll/LOCK]

# core reset
# core_rst_n is asserted asynchronously and released through the reset synchronizers, that of the PLL
# control registers on ref_clk included. Like LOCK, it also
# forces the port valids and readies low while the clock may be stopped, so it carries the same bound.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
