# timing view of the bank for the hand-off, one corner a session
# The view is written from the bank's final layout and parasitics with the bank's constraints for the
# timing views, which leave out the driving cell of the ports, as the bank's own flow writes the view
# that the top's layout reads. This session differs from that one only in the timer's settings, which
# make the inputs of a gate switch one by one, as sign-off's timer takes them (tools/README.rst).
# Each corner is written in a session of its own, because with several loaded every view takes the
# clock-to-output of the slow one.
set corner $::env(VIEW_CORNER)
set bank $::env(BANK_BUILD)
set out $::env(VIEW_OUT)

define_corners $corner
foreach lib [list {*}$::env([string toupper $corner]_LIBS) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $bank/6_final.odb
set clock_tree_built 1
read_sdc sdc/rob_bank.view.sdc
read_spef $bank/6_final.spef
source $::env(VIEW_TIMER_SETTINGS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name rob_bank_$corner $out
