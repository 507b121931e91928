# core_clk
create_clock -name core_clk -period 1250 [get_pins u_pll/CLKOUT]
create_generated_clock -name core_clk_out -source [get_pins u_pll/CLKOUT] -divide_by 1 [get_ports core_clk_out]

# ref_clk
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]

# test controls
# test_mode and scan_en are low in function. BYPASS comes from a register, so the PLL's bypass arc stays,
# but ref_clk ends at CLKOUT, where core_clk is defined.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rob_top.common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# ingress, west edge
set_input_delay {*}$core -max 625 [get_ports {ing_valid* ing_data*}]
set_input_delay {*}$core -min 0 [get_ports {ing_valid* ing_data*}]
set_output_delay {*}$core -max 625 [get_ports ing_ready*]
set_output_delay {*}$core -min 0 [get_ports ing_ready*]

# completions, east edge
set_input_delay {*}$core -max 500 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 500 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data*}]

# acknowledgments, east edge
set_input_delay {*}$core -max 560 [get_ports ack_ready]
set_input_delay {*}$core -min 0 [get_ports ack_ready]
set_output_delay {*}$core -max 560 [get_ports {ack_valid ack_data*}]
set_output_delay {*}$core -min 0 [get_ports {ack_valid ack_data*}]

# APB, north edge
# apb_presetn is timed as an APB input. Its release reaches the APB registers through their reset
# synchronizer, and it also forces apb_pready low directly, a path that only the APB budget leaves room for.
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan, south edge
# The APB chain has the last scan port and every other chain is clocked by core_clk, so each port is
# timed on its own chain's clock. The count follows the ports, because it differs between releases.
set apb_chain [expr {[llength [get_ports scan_in]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 625 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 625 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 5000 [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb -max 5000 [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb -min 0 [get_ports "scan_out\[$apb_chain\]"]
