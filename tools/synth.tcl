lassign $argv top out_dir
set_thread_count $::env(THREADS)

# slow corner libraries, first Vt named gives the flops, SRAM last
foreach lib [list {*}$::env(SS_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}

# DFFHQx4 has no scan twin, and the scan flops are swapped in after the floorplan. The flop with
# asynchronous set and clear is offered only where the make include asks for it, because offering it
# changes the mapping of a design that has no use for it.
set dont_use [list {*}$::env(DONT_USE) DFFHQx4* SDF* DFFL* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*]
if {![info exists ::env(SYNTH_ASYNC_FLOPS)] || !$::env(SYNTH_ASYNC_FLOPS)} {
    lappend dont_use DFFASRHQN*
}
set_dont_use $dont_use

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# An ECO patch is synthesized without clock gating, because its registers hang on the clock leaves of
# the frozen layout, next to the registers they extend.
if {![info exists ::env(SYNTH_CLOCK_GATING)] || $::env(SYNTH_CLOCK_GATING)} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R
}

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# revision bit cells of the top
# Both tie cells of each bit are kept, the one that nothing reads too, because a metal revision moves
# the bit's net onto it. The pattern finds nothing in the other designs.
set_dont_touch [get_cells -quiet {u_apb_regs.u_revision_bit*.u_high u_apb_regs.u_revision_bit*.u_low}]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/ends.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cells.rpt
report_self_check > $out_dir/self_check.rpt
write_netlist $out_dir/$top.v
