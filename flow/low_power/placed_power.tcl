# power of a placed bank at TT with the steady-window activity of a sign-off run
# The session runs in OpenROAD, whose timer takes the sign-off run's activity file as it stands, so the
# placement comes in as DEF.
foreach lib [list {*}$::env(TT_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BANK)/3_place.def
read_sdc sdc/rob_bank.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# activity of the workload's steady window
# The sign-off run simulated its release's final netlist. Pins that the placed netlist names alike
# (ports, registers, clock gates and SRAMs) take its activity, and the buffers that later stages add or
# rename keep the timer's default.
namespace eval ::so {}
source $::env(PLACED_POWER_ACTIVITY)
report_power
