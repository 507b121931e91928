source flow/rob_top/settings.tcl
# another product's settings over the top's
if {[info exists ::env(TOP_EXTRA_SETTINGS)] && $::env(TOP_EXTRA_SETTINGS) ne ""} {
    foreach file $::env(TOP_EXTRA_SETTINGS) {
        source $file
    }
}
set design rob_top
set build [expr {[info exists ::env(TOP)] ? $::env(TOP) : "build/rob_top"}]
file mkdir $build/reports
if {![info exists modes]} {
    set modes func
}

# libraries
# The bank and the PLL have a view for each corner, the SRAM a typical one for all.
define_corners {*}$corners
set corner_libs [dict create]
foreach corner $corners {
    set views [list {*}$::env(MACRO_LIBS) views/pll/rob_pll_$corner.lib $::env(ROB_BANK_LIB_[string toupper $corner])]
    foreach lib [list {*}$::env([string toupper $corner]_LIBS) {*}$views] {
        read_liberty -corner $corner $lib
        dict lappend corner_libs $corner $lib
    }
}

# design
if {$start eq "netlist"} {
    read_lef $::env(TECH_LEF)
    foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) views/pll/rob_pll.lef $::env(ROB_BANK_LEF)] {
        read_lef $lef
    }
    read_verilog $build/synth/$design.v
    link_design $design
} else {
    read_db $build/$start.odb
}

# settings of the place-and-route tool itself, in the file that the make include names
if {![info exists ::env(LAYOUT_SETTINGS)]} {
    error "LAYOUT_SETTINGS names no file of settings for the place-and-route tool"
}
source $::env(LAYOUT_SETTINGS)

# constraints
# Function is the first mode, and its scenes are the corners. Stages that repair hold also time
# shift, whose clock comes through the PLL bypass and whose port paths carry more derate, in scenes
# named shift_CORNER.
proc read_constraints {} {
    global design modes corners corner_libs
    read_sdc -mode func sdc/$design.func.sdc
    if {"shift" ni $modes} {
        return
    }
    read_sdc -mode shift sdc/$design.shift.sdc
    if {![info exists ::shift_scenes]} {
        foreach corner $corners {
            define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner]
        }
        set ::shift_scenes 1
    }
}
read_constraints

proc timing_scenes {} {
    global modes corners
    set scenes $corners
    if {"shift" in $modes} {
        lappend scenes {*}[lmap corner $corners { format shift_%s $corner }]
    }
    return $scenes
}

# wires
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
if {$start ne "netlist"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
