# rob_top_spares: the top of release 2.1, set over the compact top's settings

# spare islands
# Islands cover every row, because the repairs put port and hold buffers in every channel, each
# centre reaching 16.5 um, so that no cell stands more than 18 um from one.
set spare_reach 16.5
set spare_grid 2.0
# Each cell of an island takes the free place nearest its centre, first within 1.5 um of it.
set island_reach 1.5

# Island centres keep 8 um clear of the banks' pins, which face the spine and meet the middle
# channel at its ends, where the global route ran 713 and then 229 tracks over with islands on
# those corners, and 2 um clear of the queue SRAMs' pins, which face the 7 um channel between them.
set spare_clearance {rob_bank 8.0 fakeregfile_128x64 2.0}
set spare_off_partial_blockages 1

# Within 8 um of each end of the middle channel, where the route of the 2.1 top ran 229 to 256
# tracks over, the placement is held to 40%.
set junction_keepout {8.0 40}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_mix {
    inv {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R}
    buf {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    delay {HB4xp67_ASAP7_75t_R}
    nand2 {NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R}
    nor2 {NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R}
    aoi21 {AOI21x1_ASAP7_75t_R}
    aoi22 {AOI22x1_ASAP7_75t_R}
    oai21 {OAI21x1_ASAP7_75t_R}
    oai22 {OAI22x1_ASAP7_75t_R}
    ao22 {AO22x1_ASAP7_75t_R}
    xor2 {XOR2x2_ASAP7_75t_R}
    flop {SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R}
}

# revision byte
set revision_bits u_apb_regs.u_revision_bit*

# static test inputs
# The trees are repaired at placement to a quarter below the slew limit, because with a tenth the
# routed scan_en tree came to 326 to 328 ps against 320 ps, and they are kept as built afterwards.
set test_tree_repair 1
set test_tree_slew_margin 25
set eco_slew_margin 10

# metal-only changes
set metal_layers M2-M4
