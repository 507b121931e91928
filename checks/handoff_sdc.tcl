set level $::env(CHECK_LEVEL)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set handoff $::env(CHECK_HANDOFF)
set constraints $::env(CHECK_CONSTRAINTS)

# Sign-off's timer takes the inputs of a gate one by one, also where they carry one signal. The timer's
# settings that make it do the same are kept with the tools.
if {![info exists ::env(TIMER_SETTINGS)]} {
    error "TIMER_SETTINGS names no file of settings for the timer"
}
source $::env(TIMER_SETTINGS)

# the hand-off's netlist and parasitics at one corner, with the blocks inside by their views
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $handoff/$level/$level.logic.v
link_design $level
read_sdc $constraints
read_spef $handoff/$level/$level.spef

puts [format "timed %s %s %s setup %.3f hold %.3f" $level $mode $corner [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
