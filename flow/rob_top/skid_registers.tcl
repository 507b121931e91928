# Left alone, the placer pulls each lane's skid buffer to its pins on the west edge and brings every
# lane in through the middle channel. A fence for each lane at the spine, where its channel meets it,
# keeps the lanes in their own channels and the heads of all four lanes near the crossbar.
set block [ord::get_db_block]
set lane_fences [dict create \
    0 [list $spine_x0 [expr {$die_height - $core_margin - $lane_fence_height}] \
            [expr {$spine_x0 + $lane_fence_width}] [expr {$die_height - $core_margin}]] \
    1 [list $spine_x0 $middle_y [expr {$spine_x0 + $lane_fence_width}] [expr {$middle_y + $lane_fence_height}]] \
    2 [list $spine_x0 [expr {$middle_y - $lane_fence_height}] [expr {$spine_x0 + $lane_fence_width}] $middle_y] \
    3 [list $spine_x0 $keepout_y1 [expr {$spine_x0 + $lane_fence_width}] [expr {$keepout_y1 + $lane_fence_height}]]]

dict for {lane box} $lane_fences {
    set region [odb::dbRegion_create $block lane$lane]
    odb::dbBox_create $region {*}[lmap value $box { $block micronsToDbu $value }]
    set group [odb::dbGroup_create $region lane$lane]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "u_lane$lane.*" [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "no cells of lane $lane"
    }
    puts "lane $lane: $count cells fenced in $box"
}
