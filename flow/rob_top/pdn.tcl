# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern {^u_pll$} -pin_pattern {^VSS_PLL$} -ground
global_connect

# The PLL's keep-out is a supply region of its own, which keeps the core's M9 straps out and carries
# the PLL's quiet pair. The obstructions of the floorplan keep out the core's lower straps.
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PLL -region pll_keepout -power VDD_PLL -ground VSS_PLL

# core grid
# M1 and M2 rails and M5 and M6 straps feed the top's cells, and M7 straps land on the banks' M6
# supply pins. The M8 and M9 straps are wide and close, because the four banks draw most of the
# top's current through them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $core_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$bank_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $bank_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2 - $m8_strap_width}] \
    -pitch $m8_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}] \
    -pitch $m9_strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between these pairs break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks
# The banks' supply pins are their M6 straps, which the M7 straps cross.
define_pdn_grid -name bank -macro -cells $bank_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# queue SRAMs
# Each SRAM draws about 4.4 mW through the M4 bars across its width, so M5 straps at a close pitch
# cross every bar and carry the current up to the M6 straps.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.6 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PLL
# The PLL's quiet pair comes down from its own bump on M9 straps over the keep-out, which land on
# its M8 supply pins.
define_pdn_grid -name pll_rail -voltage_domains PLL
add_pdn_stripe -grid pll_rail -layer M9 -width $pll_strap_width \
    -spacing [expr {$pll_strap_pitch / 2 - $pll_strap_width}] -pitch $pll_strap_pitch -offset 1.0
define_pdn_grid -name pll -macro -instances {^u_pll$} -voltage_domains PLL -grid_over_boundary
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# bumps
# VDD and VSS bumps stand on square grids offset from each other by half a pitch, none over the PLL
# keep-out, and the PLL pair has a bump each over its own supply pins. A feed point is the centre of
# each strap of the bump's net under its pad, for the IR-drop analysis.
proc feed_points {net_name layer_name x y size} {
    set block [ord::get_db_block]
    set half [$block micronsToDbu [expr {$size / 2}]]
    set cx [$block micronsToDbu $x]
    set cy [$block micronsToDbu $y]
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            set x0 [expr {max([$box xMin], $cx - $half)}]
            set x1 [expr {min([$box xMax], $cx + $half)}]
            if {$x1 <= $x0 || [$box yMin] > $cy || [$box yMax] < $cy} continue
            lappend points [list $net_name $layer_name [$block dbuToMicrons [expr {($x0 + $x1) / 2}]] $y]
        }
    }
    return $points
}
if {![info exists bump_column_pitch]} {
    set bump_column_pitch $bump_pitch
}
set feeds {}
foreach {net shift} {VDD 0.0 VSS 0.5} {
    for {set y [expr {$bump_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$bump_column_pitch * (0.25 + $shift)}]} {$x < $die_width} {set x [expr {$x + $bump_column_pitch}]} {
            if {$x + $bump_size / 2 > $keepout_x0 && $x - $bump_size / 2 < $keepout_x1 && $y - $bump_size / 2 < $keepout_y1} continue
            lappend feeds {*}[feed_points $net M9 $x $y $bump_size]
        }
    }
}
set pll_center [expr {$pll_x + $pll_width / 2}]
foreach mterm [[$pll getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
    set pin_y [expr {$pll_y + [$block dbuToMicrons [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    lappend feeds {*}[feed_points [$mterm getName] M9 $pll_center $pin_y $pll_bump_size]
}
set report [open $build/reports/bumps.csv w]
puts $report "net,layer,x,y"
foreach feed $feeds {
    puts $report [join $feed ,]
}
close $report
