set start netlist
set corners ss
source flow/rob_top/setup.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no LEF for $name"
    }
    set block [ord::get_db_block]
    list [$block dbuToMicrons [$master getWidth]] [$block dbuToMicrons [$master getHeight]]
}

# the nearest value of offset + k * step
proc snap {value step {offset 0.0}} {
    format %.3f [expr {$offset + round(($value - $offset) / $step) * $step}]
}

# outline
# The die follows from the bank outline: two banks a side of the spine, with channels between
# them and to the die edge.
lassign [master_size $bank_master] bank_width bank_height
set spine_x0 [expr {$edge_channel + $bank_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]
set die_width [format %.3f [expr {2 * $edge_channel + 2 * $bank_width + $spine_width}]]
if {[info exists die_east_of_bank] && $die_east_of_bank} {
    set die_width [format %.3f [expr {[snap $spine_x1 0.048] + $bank_width + $edge_channel}]]
}
set die_height [format %.3f [expr {2 * $edge_channel + $middle_channel + 2 * $bank_height}]]
set middle_y [expr {$edge_channel + $bank_height + $middle_channel / 2}]
set lane_top [expr {$die_height - 1.0}]
set bank_y [dict create south $edge_channel north [expr {$edge_channel + $bank_height + $middle_channel}]]
if {[info exists banks_snap_inward] && $banks_snap_inward} {
    # The south banks' top edges snap down to 0.024 um past the M4 grid and the north banks' origins
    # down onto it, so the middle channel comes out at 11.976 um, and the die ends 12 um past the
    # north banks. Rounding to the nearest point would leave the north and south channels 12.012 um
    # wide. The west lanes keep the pin positions of the nominal height.
    set south_top [expr {0.024 + floor(($edge_channel + $bank_height - 0.024) / 0.048) * 0.048}]
    set north_y [expr {floor(($south_top + $middle_channel) / 0.048) * 0.048}]
    set bank_y [dict create south [expr {$south_top - $bank_height}] north $north_y]
    set die_height [format %.3f [expr {$north_y + $bank_height + $edge_channel}]]
}
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
set swapped [scan_swap scan_en]
set opened [scan_clock_gates test_mode]
puts "scan: $swapped flops swapped, $opened clock gates opened by test_mode"

# PLL
# The PLL sits at the south end of the spine, offset east so that the south lane passes west of its
# keep-out. Its pins are on M5 tracks when its origin is on a multiple of 0.048 um. Rows are cut
# around it before any other macro is placed, so its halo is the full keep-out.
set pll [$block findInst u_pll]
if {$pll eq "NULL" || [[$pll getMaster] getName] ne $pll_master} {
    error "no $pll_master instance u_pll"
}
lassign [master_size $pll_master] pll_width pll_height
set pll_x [snap [expr {$spine_x0 + $pll_corridor + $pll_keepout}] 0.048]
set pll_y [snap $pll_bottom 0.048]
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
cut_rows -halo_width_x $pll_keepout -halo_width_y $pll_keepout

# PLL keep-out
# The keep-out is closed to cells and to every layer up to M8, so that neither signal wires nor the
# core's straps enter it. M5 stays open in a corridor above the pins, where its tracks run straight
# onto them, so only the PLL's own wires can use it. The PLL's straps reach its pins from M9.
set keepout [list [expr {$pll_x - $pll_keepout}] [expr {max(0.0, $pll_y - $pll_keepout)}] \
                  [expr {$pll_x + $pll_width + $pll_keepout}] [expr {$pll_y + $pll_height + $pll_keepout}]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region $keepout

set pin_xs {}
foreach mterm [[$pll getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_xs [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box xMax]]
        }
    }
}
set corridor_x0 [expr {$pll_x + [tcl::mathfunc::min {*}$pin_xs] - 0.5}]
set corridor_x1 [expr {$pll_x + [tcl::mathfunc::max {*}$pin_xs] + 0.5}]
set corridor_y0 [expr {$pll_y + $pll_height - 1.0}]

proc obstruct {layer_name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
        [$block micronsToDbu $x1] [$block micronsToDbu $y1]
}
foreach layer $pll_keepout_layers {
    if {$layer eq "M5"} {
        obstruct M5 $keepout_x0 $keepout_y0 $corridor_x0 $keepout_y1
        obstruct M5 $corridor_x1 $keepout_y0 $keepout_x1 $keepout_y1
        obstruct M5 $corridor_x0 $keepout_y0 $corridor_x1 $corridor_y0
    } else {
        obstruct $layer {*}$keepout
    }
}

# supply region of the PLL
set pll_region [odb::dbRegion_create $block pll_keepout]
odb::dbBox_create $pll_region {*}[lmap value $keepout { $block micronsToDbu $value }]

# banks
# Every bank faces the spine with its pin edge. The bank pins are on M4 at 0.012 + 0.048k um from the
# bank's origin, so unmirrored banks sit on a multiple of 0.048 um and mirrored ones where their top
# edge falls at 0.024 um past one.
set bank_x [dict create west [snap $edge_channel 0.048] east [snap $spine_x1 0.048]]
foreach {name row side orientation} $bank_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $bank_master} {
        error "no $bank_master instance $name"
    }
    set y [dict get $bank_y $row]
    if {$orientation in {MX R180}} {
        set y [format %.3f [expr {[snap [expr {$y + $bank_height}] 0.048 0.024] - $bank_height}]]
    } else {
        set y [snap $y 0.048]
    }
    place_macro -macro_name $name -location [list [dict get $bank_x $side] $y] -orientation $orientation -exact
}

# queue SRAMs
# The four queue SRAMs stand in two columns east of the crossbar, facing each other across the queue
# logic, one row north and one south of the band that carries the outputs to the east middle channel.
# Completion queues are north and acknowledgment queues south, as are their ports, and the queue of
# banks 0 and 1 is west of that of banks 2 and 3.
# An SRAM pin centred on an M5 track draws the router's vias straight onto it, and the vias of pins
# 0.144 um apart then collide on that track, so both columns stand where their pins fall between M5
# tracks (0.044 um past a multiple of 0.048 um).
lassign [master_size $sram_master] sram_width sram_height
set column_x [dict create 0 [snap [expr {$spine_x0 + $crossbar_strip}] 0.048]]
dict set column_x 1 [snap [expr {[dict get $column_x 0] + $sram_width + $queue_channel}] 0.048 0.032]
set row_y [dict create cpl [snap [expr {$middle_y + $middle_band / 2}] 0.048] \
                       ack [snap [expr {$middle_y - $middle_band / 2 - $sram_height}] 0.048]]
set srams {}
set pin_strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {u_(cpl|ack)_queue([01])} $name -> kind column]} {
        error "no floorplan place for SRAM $name"
    }
    set x [dict get $column_x $column]
    set y [dict get $row_y $kind]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lappend srams $name
    if {$orientation eq "MY"} {
        set near [expr {$x + $sram_width + $sram_halo + $endcap_width}]
        set strip [list $near $y [expr {$near + $sram_pin_keepout}] [expr {$y + $sram_height}]]
    } else {
        set near [expr {$x - $sram_halo - $endcap_width}]
        set strip [list [expr {$near - $sram_pin_keepout}] $y $near [expr {$y + $sram_height}]]
    }
    lappend pin_strips $strip
}
if {[llength $srams] != 4} {
    error "[llength $srams] queue SRAMs placed, the floorplan has four places"
}

source flow/rob_top/skid_registers.tcl

# pins
proc bus {name from count} {
    set bits {}
    for {set i $from} {$i < $from + $count} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# pins in a row along an edge, from start in the direction of step, each on the nearest track
proc pin_row {ports layer edge start step} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set position $start
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 [snap $position 0.048 0.012]] }
            east  { set location [list [$block dbuToMicrons [$die xMax]] [snap $position 0.048 0.012]] }
            south { set location [list [snap $position 0.048 0.012] 0] }
            north { set location [list [snap $position 0.048 0.012] [$block dbuToMicrons [$die yMax]]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# ingress, west edge
# One lane at the mouth of the north channel, two at the middle channel and one at the south channel.
# Each lane's 130 pins spread along the west edge channel, which carries them into the mouth.
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
    dict set lanes $lane [list "ing_valid\[$lane\]" "ing_ready\[$lane\]" {*}[bus ing_data [expr {128 * $lane}] 128]]
}
pin_row [dict get $lanes 0] M4 west $lane_top -$lane_pitch
pin_row [dict get $lanes 1] M4 west [expr {$middle_y + 0.5}] $lane_pitch
pin_row [dict get $lanes 2] M4 west [expr {$middle_y - 0.5}] -$lane_pitch
pin_row [dict get $lanes 3] M4 west 1.0 $lane_pitch

# completions and acknowledgments, east edge at the middle channel
pin_row [list cpl_valid cpl_ready {*}[bus cpl_data 0 64]] M4 east [expr {$middle_y + 0.5}] $east_pitch
pin_row [list ack_valid ack_ready {*}[bus ack_data 0 64]] M4 east [expr {$middle_y - 0.5}] -$east_pitch

# APB, north edge over the spine
set apb [list apb_pclk apb_presetn apb_psel apb_penable apb_pwrite {*}[bus apb_paddr 0 12] \
             {*}[bus apb_pwdata 0 32] {*}[bus apb_prdata 0 32] apb_pready apb_pslverr]
pin_row $apb M5 north [expr {($spine_x0 + $spine_x1 - [llength $apb] * $north_pitch) / 2}] $north_pitch

# clock, resets, test and scan, south edge
# The reference and the static inputs use the spine beside the PLL keep-out. Every scan pin sits west
# of the spine, the top's own chains nearest it, because the gap between the keep-out and the south
# east bank is about 1.4 um wide and cannot carry the east banks' chains up to their pins.
pin_row {ref_clk core_clk_out core_rst_n test_mode scan_en} M5 south [expr {$spine_x0 + 1.0}] 0.96
proc chain_pins {from count} {
    set pins {}
    foreach in_port [bus scan_in $from $count] out_port [bus scan_out $from $count] {
        lappend pins $in_port $out_port
    }
    return $pins
}

# scan pins
set top_chains [expr {$core_scan_chains + $apb_scan_chains}]
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if {$scan_first_port != 4 * $bank_scan_chains || $scan_ports != $scan_first_port + $top_chains} {
    error "$scan_ports scan ports, against four banks of $bank_scan_chains chains and $top_chains top chains from port $scan_first_port"
}
set scan_pins [chain_pins $scan_first_port $top_chains]
foreach bank $scan_bank_order {
    lappend scan_pins {*}[chain_pins [expr {$bank * $bank_scan_chains}] $bank_scan_chains]
}
pin_row $scan_pins M5 south [expr {$spine_x0 - 1.0}] -$south_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "no place for pins [join $unplaced]"
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# The SRAM pins face the queue logic, so the strip in front of them, past the row end caps, is held
# to a low density to leave room for their 210 pins to be reached on M4.
foreach strip $pin_strips {
    create_blockage -region $strip -max_density $pin_keepout_density
}

source flow/rob_top/pdn.tcl

# reports
report_design_area
puts [format "floorplan: die %.3f x %.3f um, spine %.3f to %.3f, PLL at %.3f %.3f, keep-out %s" \
          $die_width $die_height $spine_x0 $spine_x1 $pll_x $pll_y $keepout]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                  [$inst getOrient] [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]] \
                  [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]]
    }
}

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
