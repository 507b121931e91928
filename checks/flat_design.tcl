set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# both levels flat at one corner, each bank instance with the bank's own netlist and parasitics
define_corners $corner
foreach lib [list {*}$::env([string toupper $corner]_LIBS) {*}$::env(MACRO_LIBS) views/pll/rob_pll_$corner.lib] {
    read_liberty $lib
}
read_verilog $::env(CHECK_BANK)/6_final.logic.v
read_verilog $::env(CHECK_TOP)/6_final.logic.v
link_design rob_top

set clock_tree_built 1
read_sdc sdc/rob_top.$mode.sdc
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    read_sdc $::env(CHECK_EXTRA_SDC)
}
read_spef $::env(CHECK_TOP)/6_final.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $bank $::env(CHECK_BANK)/6_final.spef
}
