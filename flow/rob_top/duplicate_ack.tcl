# rob_top_duplicate_ack: the top of release 1.3, set over the 1.2 top's settings

# clock tree
# A pad buffer moves its side of the balance by about 25.5 ps, more than the 10 ps window on each side,
# so a start between the window and the next step can swing from one side to the other until the pads
# run out (around the banks of the report-order hold, -13.7 ps after 12 pads). A window of half a step
# always holds one of them.
set clock_balance_window 13
