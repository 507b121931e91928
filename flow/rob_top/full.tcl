# rob_top_full: the top of release 1.2, set over the spare top's settings and the 1.0 outline

# outline
# The banks' y origins snap toward the middle channel and the die height follows, because the
# 1.0 rounding leaves the north and south channels 12.012 um wide.
set banks_snap_inward 1

# spare islands by region
# An island whose 18 um reach meets the spine or a lane fence keeps the full mix. The others hold
# the channel mix without flops, because the nearest core clock sink may be 97 um away.
set spare_region_reach 18.0
set spare_channel_mix {
    inv {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R}
    buf {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    delay {HB4xp67_ASAP7_75t_R}
    nand2 {NAND2x1_ASAP7_75t_R}
    nor2 {NOR2x1_ASAP7_75t_R}
    ao22 {AO22x1_ASAP7_75t_R}
}

# static test inputs
set test_tree_parasitics global_route
set route_rewire_rounds 3

# metal-only changes
# The stage keeps the standing wire of each changed net and routes only its new ends below M5, so
# that a fix changes no mask above M4.
set metal_keep_wires 1
