# ref_clk
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# core_clk
# in shift the PLL bypass passes ref_clk, so core_clk follows it through the bypass arc
create_generated_clock -name core_clk -source [get_ports ref_clk] -divide_by 1 [get_pins u_pll/CLKOUT]
create_generated_clock -name core_clk_out -source [get_pins u_pll/CLKOUT] -divide_by 1 [get_ports core_clk_out]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]

# test controls
# Shift holds test_mode and scan_en high. Through the PLL control registers on ref_clk, test_mode selects
# the PLL bypass and holds the PLL's reset and configuration. It also opens the clock gates, and scan_en
# selects the scan inputs of every flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# core reset
# The reset synchronizers pass core_rst_n straight through in test mode, so a reset during shift would
# clear every chain. Shift holds it released.
set_case_analysis 1 [get_ports core_rst_n]

source [file join [file dirname [info script]] rob_top.common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# core ports, half the shift period
# The APB chain has the last scan port and every other chain is clocked by core_clk, so each port is
# timed on its own chain's clock. The count follows the ports, because it differs between releases.
set apb_chain [expr {[llength [get_ports scan_in]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [list ing_valid* ing_data* cpl_ready ack_ready {*}$core_scan_in]]
set core_outputs [get_ports [list ing_ready* cpl_valid cpl_data* ack_valid ack_data* {*}$core_scan_out]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB, north edge
# apb_presetn is timed as an APB input. Its release reaches the APB registers through their reset
# synchronizer, and it also forces apb_pready low directly, a path that only the APB budget leaves room for.
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB scan chain, half the APB period
set_input_delay {*}$apb -max 5000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb -max 5000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$apb_chain\]"]
