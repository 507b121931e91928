# rob_bank_deep: the bank of release 3.0, set over the 1.2 bank's settings

# outline
# The core is four SRAMs high: 504 rows (136.08 um) over the 134.4 um of a column. The first
# synthesis of the 3.0 sources gives 7,749.7 um2, of which the eleven SRAMs take 3,089.9 um2, so
# cells and SRAMs start at 56.0% of a core of 1,882 sites (101.628 um), in a 103.788 x 138.240 um die.
set first_synthesis_cell_area 4659.8
set row_count 504
set site_count 1882

# macros
# Window SRAMs 0 to 3 stand on the west edge from the south, and 4 to 7 face them from the north,
# so the window's bits run round the channel and the wrap from bit 511 to bit 0 crosses it at the
# south end. The context and path SRAMs stand back to back with window SRAMs 4 to 6, and the south
# end of their column is left to the port logic by the pins. The channel takes the 1.2 bank's
# window logic with the growth of the first synthesis at the 1.2 channel's density.
set window_channel 48.0
# The channel holds both halves of the window logic at about half density. Held to the 1.2 bank's
# 60% while the placer spreads the cells, it pushed much of the upper half out behind column 1,
# whose routes then crowded the column's pin edge, so the cap is raised.
set window_channel_density 85
set sram_places {
    window0 0 0 MY
    window1 0 1 MY
    window2 0 2 MY
    window3 0 3 MY
    window4 1 3 R0
    window5 1 2 R0
    window6 1 1 R0
    window7 1 0 R0
    context 2 1 MY
    path0   2 2 MY
    path1   2 3 MY
}

# power grid
# Rows start at 12.10, 68.36 and 76.90 um and end at the east window column's halo (54.97 um) and at
# the core's east edge (102.71 um). A strap over a halo has no rail under it, and a row end far from
# a strap feeds its cells along the M1 and M2 rails alone, so the grid stands 2.2 um east of the
# 1.2 bank's, where every row start and end lies within 2.5 um of a strap pair.
set m5_strap_offset 2.5

# X block fence
# The context's write copy and the event registers end the X loop and drive wires over the SRAM
# columns to the context SRAM and the port logic. They are held by the loop's logic, so that only
# their outputs, which have the whole cycle, cross the columns. The registered selects of the R1
# merge and of the loop's row select drive every bit of the window, so their buffer trees start in
# the channel. These registers, about 50 um2, fill half of the fence.
set x_block_registers {u_execute.copy_context* u_execute.event_* u_read.r1_from_* u_read.x_from_result*}
set x_block_fence {10.8 8.64}

# clock
# The clock enters at the south-east corner, and the gates of the north window SRAMs stand up to
# 215 um from the root. A branch longer than this gets its buffer at the midpoint.
set sram_branch_length 120.0

# scan
set scan_chain_count 20

# reports
# the X loop's ends: the write register with its one-hot head and context, and the SRAM copies
set loop_endpoints {u_execute.w_window* u_execute.w_head_bit* u_execute.w_context* u_execute.copy_window\[* u_execute.copy_context\[*}
