set start 5_route
set corners {ss ff}
set modes {func shift}
set clock_tree_built 1
source flow/rob_top/setup.tcl
set block [ord::get_db_block]

# parasitics of the routed database
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_eco_start.spef
read_spef $build/5_eco_start.spef

# the pins of each net, to find the nets that the repair changes
proc net_pins {} {
    set block [ord::get_db_block]
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# repair on the extracted wires
# Cells that stand keep their places around the legalizer, so only new and resized cells move.
remove_fillers
set before [net_pins]
set standing [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
global_route -start_incremental
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
foreach inst $standing {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}

# the detailed wires of every net whose pins changed go, and those nets are routed again
set after [net_pins]
set changed 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $build/reports/5_eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_layer -verbose 1

write_db $build/5_eco.odb
write_def $build/5_eco.def
