# rob_top_deep: the top of release 3.0, set over the 1.2 top's settings around the 3.0 banks

# outline
# The east banks' origin snaps to the M4 grid, and the die ends 12 um past the snapped east bank, as
# in release 2.0, so that the east channel stays at 12 um whichever way the snap goes. Under the 1.2
# rule a bank 96.066 um wide left it 12.002 um wide.
set die_east_of_bank 1

# scan
# A 3.0 bank has 20 chains, so the top's own chains start at port 80.
set bank_scan_chains 20
set scan_first_port [expr {4 * $bank_scan_chains}]

# The north-east bank's chains run farthest, down the spine and across it into the south channel.
# With its pins farthest west, as in 1.2, its worst scan output came 5.7 ps short at placement, so
# the banks' chains stand in order of that distance: u_bank2 nearest the spine, then u_bank0,
# u_bank3 and u_bank1, the nearest bank.
set scan_bank_order {2 0 3 1}

# clock tree
# A pad buffer moves its side of the balance by about 25.5 ps, more than the 10 ps window on each side,
# so a start between the window and the next step can swing from one side to the other until the pads
# run out (around the 3.0 banks, -15.3 ps after 12 pads). A window of half a step always holds one of
# them.
set clock_balance_window 13
