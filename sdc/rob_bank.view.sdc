# constraints of the function for the timing views, without the driving cell of the ports
set ::timing_view 1
source sdc/rob_bank.sdc
