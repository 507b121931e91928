set start netlist
set corners ss
source flow/rob_bank/setup.tcl
source flow/common/scan.tcl
set block [ord::get_db_block]

# outline
set site_width 0.054
set row_height 0.27
lassign $core_margin bottom top left right
set core_right [format %.3f [expr {$left + $site_count * $site_width}]]
set core_top [format %.3f [expr {$bottom + $row_count * $row_height}]]
set die_width [format %.3f [expr {$core_right + $right}]]
set die_height [format %.3f [expr {$core_top + $top}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $left $bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# scan flops
set swapped [scan_swap scan_en]
set opened [scan_clock_gates test_mode]
puts "scan: $swapped flops swapped, $opened clock gates opened by test_mode"

# SRAMs
# Column 0 stands on the west edge with its pins to the east, column 1 faces it across the window
# datapath, and column 2 stands back to back with column 1, facing the port logic. Unless a product
# sets sram_places (role, column, row, orientation), window SRAMs 0 and 1 and the context SRAM form
# column 0, window SRAMs 2 and 3 column 1, and the path SRAMs column 2. The SRAM pins are on M4 at
# 0.048 um steps from the macro's origin, so every macro sits on a multiple of 0.048 um in y to keep
# them on track.
set sram_width 8.36
set sram_height 33.6
set sram_pin_width 0.024
set base_y [expr {ceil($bottom / 0.048) * 0.048}]

# M3 tracks lie at 0.009 + 0.036k and M5 tracks at 0.012 + 0.048k. Where one crosses the pin edge
# of an SRAM, the router drops vias straight onto pins 0.144 um apart, which then break the cut
# spacing of their neighbours. Each column moves right by less than 0.144 um until its pins lie
# between tracks of both layers. The path SRAMs stand at least 0.1 um off the window SRAMs behind
# them, because a narrower gap breaks the spacing between their obstructions.
proc clear_of_tracks {x pin_offset} {
    set phase [expr {fmod($x + $pin_offset, 0.144)}]
    set shift [expr {fmod(0.016 - $phase + 0.144, 0.144)}]
    return [format %.3f [expr {$x + $shift}]]
}
set pin_offset [expr {$sram_width - $sram_pin_width}]
set column_x [list [clear_of_tracks $left $pin_offset]]
lappend column_x [clear_of_tracks [expr {$left + $sram_width + $window_channel}] 0]
lappend column_x [clear_of_tracks [expr {[lindex $column_x 1] + $sram_width + 0.1}] $pin_offset]
if {![info exists sram_places]} {
    set sram_places {
        context 0 0 MY
        window0 0 1 MY
        window1 0 2 MY
        window2 1 1 R0
        window3 1 2 R0
        path0   2 1 MY
        path1   2 2 MY
    }
}
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {(window|context|path)[^0-9.]*([0-9]?)} $name -> kind index]} {
        error "no floorplan role for SRAM $name"
    }
    dict set srams $kind$index $name
}
foreach {role column row orientation} $sram_places {
    if {![dict exists $srams $role]} {
        error "no SRAM for role $role"
    }
    set x [format %.3f [lindex $column_x $column]]
    set y [format %.3f [expr {$base_y + $row * $sram_height}]]
    place_macro -macro_name [dict get $srams $role] -location [list $x $y] -orientation $orientation -exact
}
if {[dict size $srams] != [llength $sram_places] / 4} {
    error "[dict size $srams] SRAMs found, the floorplan places [expr {[llength $sram_places] / 4}]"
}

# X block fence
# A product may hold the registers that x_block_registers names in a fence of x_block_fence (width
# and height) in the middle of the window channel. No other cell may stand in a fence, so it holds
# these registers alone.
if {[info exists x_block_registers]} {
    set window_rows [lmap {role column row orientation} $sram_places { expr {[string match window* $role] ? $row : [continue]} }]
    set centre_x [expr {([lindex $column_x 0] + $sram_width + [lindex $column_x 1]) / 2}]
    set centre_y [expr {$base_y + ([tcl::mathfunc::min {*}$window_rows] + [tcl::mathfunc::max {*}$window_rows] + 1) * $sram_height / 2}]
    lassign $x_block_fence fence_width fence_height
    set x0 [expr {$left + round(($centre_x - $fence_width / 2 - $left) / $site_width) * $site_width}]
    set y0 [expr {$bottom + round(($centre_y - $fence_height / 2 - $bottom) / $row_height) * $row_height}]
    set fence [list $x0 $y0 [expr {$x0 + $fence_width}] [expr {$y0 + $fence_height}]]
    set region [odb::dbRegion_create $block x_block]
    odb::dbBox_create $region {*}[lmap value $fence { $block micronsToDbu $value }]
    set group [odb::dbGroup_create $region x_block]
    set fenced 0
    foreach inst [$block getInsts] {
        foreach pattern $x_block_registers {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr fenced
                break
            }
        }
    }
    if {$fenced == 0} {
        error "no register matches x_block_registers"
    }
    puts "x block: $fenced registers fenced in [lmap value $fence { format %.3f $value }]"
}

# pins
# Every pin is on M4 on the spine edge, in the order of the data flow from the south end, which
# meets the middle channel of the top.
set pin_order [list core_clk rst_n req_valid {*}[bus req_data 76] req_ready \
                   rsp_valid {*}[bus rsp_data 64] \
                   cpl_ready cpl_valid {*}[bus cpl_data 41] \
                   ack_ready ack_valid {*}[bus ack_data 43] \
                   test_mode scan_en]
foreach in_port [bus scan_in $scan_chain_count] out_port [bus scan_out $scan_chain_count] {
    lappend pin_order $in_port $out_port
}
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {[lsort $pin_order] ne $ports} {
    error "pin order and ports differ"
}
set pin_x $die_width
set pin_y [expr {0.012 + 0.048 * ceil(($bottom + 1.0) / 0.048)}]
foreach port $pin_order {
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x [format %.3f $pin_y]] \
        -force_to_die_boundary
    set pin_y [expr {$pin_y + $pin_pitch}]
}

# taps and keep-outs
# Rows stop short of every SRAM, and further off its long edges, where its 210 pins on M4 need
# room to be reached.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $sram_pin_keepout -halo_width_y $sram_halo

source flow/rob_bank/pdn.tcl

# reports
report_design_area
set core_area [expr {($core_right - $left) * ($core_top - $bottom)}]
set macro_area [expr {[llength $sram_places] / 4 * $sram_width * $sram_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, SRAMs %.1f um2, first synthesis %.1f um2, utilization %.1f%%" \
          $die_width $die_height $core_area $macro_area $first_synthesis_cell_area \
          [expr {100.0 * ($macro_area + $first_synthesis_cell_area) / $core_area}]]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_abstract_lef $build/$design.floorplan.lef
