# rob_bank_spares: the bank of release 2.1, set over the compact bank's settings

# spare islands
# An island's centre reaches 16.5 um, so that with the 2 um grid of points and the island's own
# extent no cell stands more than 18 um from an island.
set spare_reach 16.5
set spare_grid 2.0
# Each cell of an island takes the free place nearest its centre, first within 1.5 um of it.
set island_reach 1.5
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

# static test inputs
# The trees are repaired at placement to a quarter below the slew limit, because with a tenth one
# net of the routed scan_en tree came to 382 ps against 320 ps and the routed-database repair had to
# resize its driver.
set test_tree_repair 1
set test_tree_slew_margin 25

# metal-only changes
set metal_layers M2-M4
