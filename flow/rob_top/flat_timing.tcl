set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set build [expr {[info exists ::env(TOP)] ? $::env(TOP) : "build/rob_top"}]
set bank_build $::env(FLAT_BANK_BUILD)
file mkdir $build/reports

# The bank's Liberty is not read, so the top links over the bank's own netlist.
define_corners $corner
foreach lib [list {*}$::env([string toupper $corner]_LIBS) {*}$::env(MACRO_LIBS) views/pll/rob_pll_$corner.lib] {
    read_liberty $lib
}
read_verilog $bank_build/6_final.logic.v
read_verilog $build/6_final.logic.v
link_design rob_top

set clock_tree_built 1
read_sdc sdc/rob_top.$mode.sdc
read_spef $build/6_final.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $bank_build/6_final.spef
}

# reports
set name flat_${mode}_$corner
puts "$name setup [format %.1f [worst_slack -max]] tns [format %.1f [total_negative_slack -max]] hold [format %.1f [worst_slack -min]] tns [format %.1f [total_negative_slack -min]]"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance} > $build/reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance} > $build/reports/${name}_hold.rpt
report_checks -path_delay min_max -group_path_count 40 -format end > $build/reports/${name}_ends.rpt
report_clock_skew > $build/reports/${name}_skew.rpt
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    error "$name misses timing, see $build/reports/${name}_ends.rpt"
}
