source flow/rob_bank/settings.tcl
# another product's settings over the bank's
if {[info exists ::env(BANK_EXTRA_SETTINGS)] && $::env(BANK_EXTRA_SETTINGS) ne ""} {
    foreach file $::env(BANK_EXTRA_SETTINGS) {
        source $file
    }
}
set design rob_bank
set build $::env(BANK)
file mkdir $build/reports

# libraries
define_corners {*}$corners
foreach corner $corners {
    foreach lib [list {*}$::env([string toupper $corner]_LIBS) {*}$::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

# design
if {$start eq "netlist"} {
    read_lef $::env(TECH_LEF)
    foreach lef [list {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $build/synth/$design.v
    link_design $design
} else {
    read_db $build/$start.odb
}

# constraints and wires
if {![info exists sdc_file]} {
    set sdc_file sdc/$design.sdc
}
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
if {$start ne "netlist"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
