# function constraints for the timing views, without the driving cell of the inputs
# A timing view counts the driving cell into every arc, and rob_top.common.sdc sets one on every input,
# so the command does nothing while the function's constraints are read.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] rob_top.func.sdc]
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
