# rob_top_compact: the top of the compact derivative (release 2.0), set over the top's settings
# The east banks' origin snaps to the M4 grid, so the die ends 12 um past the snapped east bank
# and no channel is wider than 12 um.
set die_east_of_bank 1

# Five bump columns a net across the 234.9 um die. At the 50 um pitch of the wider top the east VSS
# column falls off the die.
set bump_column_pitch 46.98

# The narrower spine leaves the test_mode tree's upper nets longer, and at a fanout of 16 five of
# its buffers saw 0.321 to 0.334 ns of slew against 0.32 ns.
set test_tree_fanout 12

# The banks' y origins snap toward the middle channel and the die height follows, because the
# 1.1 rounding leaves the north and south channels 12.012 um wide.
set banks_snap_inward 1
