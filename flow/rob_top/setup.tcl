source flow/rob_top/settings.tcl
set design rob_top
set build build/rob_top
file mkdir $build/reports

# libraries
# The bank and the PLL have a view for each corner, the SRAM a typical one for all.
define_corners {*}$corners
foreach corner $corners {
    set views [list {*}$::env(MACRO_LIBS) views/pll/rob_pll_$corner.lib $::env(ROB_BANK_LIB_[string toupper $corner])]
    foreach lib [list {*}$::env([string toupper $corner]_LIBS) {*}$views] {
        read_liberty -corner $corner $lib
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

# constraints and wires
read_sdc sdc/$design.func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
if {$start ne "netlist"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
