# rob_top_low_power: the top of release 1.4, set over the 1.2 top's settings

# power grid
# At sustained load the four banks draw about 42 mW each with no read skipped, and the top about 191 mW
# in all, against 128 mW for the whole-run average that sized the 1.2 grid. With that grid the drop at
# floorplan came to 1.79% on VDD. Both layers already have their widest straps that the deck takes
# (2 um on M8, 4 um on M9), so their pitches close to the least that keeps 1 um between the nets: 6 um
# on M8 and 10 um on M9. The drop at floorplan is then 1.12% on VDD and 1.09% on VSS against 1.5%, with
# the bumps unchanged.
set m8_strap_pitch 6.0
set m9_strap_pitch 10.0

# clock tree
# A pad buffer moves its side of the balance by about 25.5 ps, more than the 10 ps window on each side,
# so a start between the window and the next step swings from one side to the other until the pads run
# out. Around the 1.4 banks the balance started at -15.5 ps and swung between -14.3 and +11.2 ps. A
# window of half a step always holds one of them.
set clock_balance_window 13
