source checks/findings.tcl
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set table $::env(CHECK_TABLE)

# Sign-off's timer takes the inputs of a gate one by one, also where they carry one signal. Both sides
# are timed with the timer's settings that make it do the same, which are kept with the tools.
if {![info exists ::env(TIMER_SETTINGS)]} {
    error "TIMER_SETTINGS names no file of settings for the timer"
}
source $::env(TIMER_SETTINGS)

# A port whose slack in the view is more than 5 ps from flat timing fails. That is half the hold
# uncertainty, so a view within it still leaves chip integration half of the margin that the top keeps.
set tolerance 5.0

# port groups, without the clocks and the test inputs that case analysis holds
set groups {
    ing {ing_*}
    cpl {cpl_*}
    ack {ack_*}
    apb {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
    scan {scan_in* scan_out*}
}

# the design: both levels flat, or the view as one cell
if {$side eq "flat"} {
    set ::env(CHECK_MODE) view
    source checks/flat_design.tcl
} else {
    define_corners $corner
    read_liberty $::env(CHECK_LIBERTY)

    # a netlist with the view as its one cell
    set wrapper $::env(CHECK_WRAPPER)
    set lib [open $::env(CHECK_LIBERTY)]
    set types {}
    set ports {}
    set bus ""
    while {[gets $lib line] >= 0} {
        if {[regexp {^\s*type \("(\w+)"\)} $line -> type]} {
            set current $type
        } elseif {[regexp {^\s*bit_from : (\d+);} $line -> from]} {
            dict set types $current from $from
        } elseif {[regexp {^\s*bit_to : (\d+);} $line -> to]} {
            dict set types $current to $to
        } elseif {[regexp {^    bus\("(\w+)"\)} $line -> bus]} {
            set pin ""
        } elseif {[regexp {^\s*bus_type : (\w+);} $line -> type]} {
            dict set ports $bus range "\[[dict get $types $type from]:[dict get $types $type to]\] "
        } elseif {[regexp {^    pin\("(\w+)"\)} $line -> pin]} {
            set bus ""
            dict set ports $pin range ""
        } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
            dict set ports [expr {$bus ne "" ? $bus : $pin}] direction $direction
        }
    }
    close $lib
    set netlist [open $wrapper w]
    puts $netlist "module rob_top_view ([join [dict keys $ports] {, }]);"
    dict for {port info} $ports {
        puts $netlist "  [dict get $info direction] [dict get $info range]$port;"
    }
    puts $netlist "  rob_top u_top ([join [lmap port [dict keys $ports] { format .%s(%s) $port $port }] {, }]);"
    puts $netlist "endmodule"
    close $netlist
    read_verilog $wrapper
    link_design rob_top_view

    # the view's own clocks
    # The view is written with core_clk starting at core_clk_out, where chip integration creates it.
    create_clock -name core_clk -period 1250 [get_pins u_top/core_clk_out]
    create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
    create_clock -name ref_clk -period 10000 [get_ports ref_clk]
    set_clock_uncertainty -setup 40 [all_clocks]
    set_clock_uncertainty -hold 10 [all_clocks]
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    set_load 4 [all_outputs]
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
    set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
    set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
    set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]

    # The top derates the view's cell as any other, with the design-wide derates of its constraints.
    set sdc [open sdc/rob_top.common.sdc]
    foreach line [split [read $sdc] "\n"] {
        if {[regexp {^set_timing_derate -(early|late) -(cell|net)_delay [0-9.]+$} $line]} {
            eval $line
        }
    }
    close $sdc
}

# port delays at the view's clock pins
# Inputs arrive and outputs are captured on the edge of core_clk at core_clk_out or of apb_clk at
# apb_pclk, so each port's slack reads its arc. Flat timing starts core_clk at the PLL, and its
# delays carry the arrival of core_clk at core_clk_out, the latest for setup and the earliest for hold.
# The APB chain has the last scan port and every other chain runs on core_clk.
set apb_chain [expr {[llength [get_ports scan_in]] - 1}]
if {$apb_chain < 0 || [llength [get_ports scan_out]] != $apb_chain + 1} {
    finding "the design has [llength [get_ports scan_in]] scan_in and [llength [get_ports scan_out]] scan_out ports"
    result "the scan ports cannot be told apart"
}
set core_inputs [get_ports {ing_valid* ing_data* cpl_ready ack_ready}]
set core_outputs [get_ports {ing_ready* cpl_valid cpl_data* ack_valid ack_data*}]
set apb_inputs [get_ports [list apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* "scan_in\[$apb_chain\]"]]
set apb_outputs [get_ports [list apb_prdata* apb_pready apb_pslverr "scan_out\[$apb_chain\]"]]
for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
if {$side eq "flat"} {
    unset_input_delay -clock core_clk $core_inputs
    unset_output_delay -clock core_clk $core_outputs
    unset_input_delay -clock apb_clk $apb_inputs
    unset_output_delay -clock apb_clk $apb_outputs
    set late [get_property [get_ports core_clk_out] arrival_max_rise]
    set early [get_property [get_ports core_clk_out] arrival_min_rise]
    puts [format "%s: core_clk reaches core_clk_out %.1f to %.1f ps after the PLL" $corner $early $late]
} else {
    set late 0.0
    set early 0.0
}
set_input_delay -max $late -clock core_clk $core_inputs
set_input_delay -min $early -clock core_clk $core_inputs
set_output_delay -max [expr {-$early}] -clock core_clk $core_outputs
set_output_delay -min [expr {-$late}] -clock core_clk $core_outputs
set_input_delay 0 -clock apb_clk $apb_inputs
set_output_delay 0 -clock apb_clk $apb_outputs

# slack of every port
proc slack {port side} {
    set value [get_property $port slack_$side]
    if {$value eq "" || abs($value) > 1e6} {
        return untimed
    }
    format %.2f $value
}

set slacks {}
dict for {group patterns} $groups {
    foreach port [get_ports $patterns] {
        dict set slacks [get_full_name $port] [list $group [slack $port max] [slack $port min]]
    }
}

# reset arcs
# core_rst_n has a bound of one core period to the outputs and no hold check, so its arcs are read as
# the slack against that bound with no output delay.
dict set groups reset core_rst_n
set reset_paths [find_timing_paths -from [get_ports core_rst_n] -to [all_outputs] -path_delay max \
                     -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $reset_paths {
    set port [get_full_name [get_property $path endpoint]]
    dict set slacks core_rst_n>$port [list reset [format %.2f [expr {1250 - [get_property $path arrival]}]] untimed]
}

if {$side eq "flat"} {
    set out [open $table w]
    dict for {port values} $slacks {
        puts $out "$port [join $values { }]"
    }
    close $out
    puts "flat slacks of [dict size $slacks] ports written to $table"
    exit 0
}

# view against flat timing
set flat {}
set in [open $table]
while {[gets $in line] >= 0} {
    lassign $line port group setup hold
    dict set flat $port [list $group $setup $hold]
}
close $in
if {[dict size $flat] != [dict size $slacks]} {
    finding "the flat table holds [dict size $flat] ports and the view [dict size $slacks]"
}

set worst {}
dict for {port values} $slacks {
    lassign $values group view_setup view_hold
    if {![dict exists $flat $port]} {
        finding "$port is not in the flat table"
        continue
    }
    lassign [dict get $flat $port] flat_group flat_setup flat_hold
    foreach check {setup hold} view [list $view_setup $view_hold] reference [list $flat_setup $flat_hold] {
        if {$view eq "untimed" && $reference eq "untimed"} {
            continue
        }
        if {$view eq "untimed" || $reference eq "untimed"} {
            finding "$check of $port is $view in the view and $reference in flat timing at $corner"
            continue
        }
        set difference [expr {$view - $reference}]
        if {![dict exists $worst $group $check] || abs($difference) > abs([dict get $worst $group $check])} {
            dict set worst $group $check $difference
            dict set worst_port $group $check $port
        }
        if {abs($difference) > $tolerance} {
            finding [format "%s of %s: view slack %.1f ps, flat %.1f ps, %+.1f ps off at %s" \
                         $check $port $view $reference $difference $corner]
        }
    }
}

set summary {}
dict for {group patterns} $groups {
    set ports [dict size [dict filter $slacks script {port values} { expr {[lindex $values 0] eq $group} }]]
    set parts {}
    foreach check {setup hold} {
        if {[dict exists $worst $group $check]} {
            lappend parts [format "%s %+.1f" $check [dict get $worst $group $check]]
            puts [format "%s %s %s: worst %+.1f ps at %s, %d rows" $corner $group $check \
                      [dict get $worst $group $check] [dict get $worst_port $group $check] $ports]
        } else {
            lappend parts "$check untimed"
        }
    }
    lappend summary "$group [join $parts {, }]"
}
foreach group {ing cpl ack apb scan} {
    if {![dict exists $worst $group setup] || ![dict exists $worst $group hold]} {
        finding "the $group ports have no setup or no hold arc at $corner"
    }
}
if {![dict exists $worst reset setup]} {
    finding "no arc from core_rst_n at $corner"
}
result "$corner, view minus flat slack, worst of each group in ps, limit [format %.0f $tolerance]: [join $summary {; }]"
