source checks/findings.tcl
source checks/flat_design.tcl

set report [open $::env(CHECK_REPORT) w]
set timed {}

proc worst {ends} {
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc describe {end} {
    format "%s at %s, slack %.1f ps" [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]] [get_property $end slack]
}

# data pins
# An input pin is timed when a setup and a hold check end on it. LOCK, an output with no arc, is timed
# when a bounded path starts from it.
set data_pins {RESET LOCK BYPASS}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend data_pins "CFG\[$bit\]"
}
foreach pin $data_pins {
    set through [get_pins u_pll/$pin]
    puts $report "$mode $pin"
    sta::with_output_to_variable text {
        report_checks -through $through -path_delay min_max -format end
    }
    puts $report $text
    if {$pin eq "LOCK"} {
        set kinds {max}
        set option -from
    } else {
        set kinds {max min}
        set option -to
    }
    set slacks {}
    foreach kind $kinds {
        set ends [find_timing_paths $option $through -path_delay $kind -group_path_count 1]
        if {[llength $ends] == 0} {
            sta::with_output_to_variable constant {
                report_constant $through
            }
            if {[regexp {\s([01])\s*$} $constant -> value]} {
                finding "$mode: no $kind path is timed at u_pll/$pin, which the mode holds at $value"
            } else {
                finding "$mode: no $kind path is timed at u_pll/$pin"
            }
            continue
        }
        set end [worst $ends]
        if {[get_property $end slack] < 0} {
            finding "$mode: $kind path at u_pll/$pin fails, [describe $end]"
        }
        lappend slacks [format "%s %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $end slack]]
        puts "$mode $pin $kind: [describe $end]"
    }
    if {[llength $slacks] == [llength $kinds]} {
        puts "pin slack $mode $corner $pin: [join $slacks {, }]"
        lappend timed $pin
    }
}

# clock pins
# CLKOUT is timed when the clock paths of core_clk pass it. REFCLK is timed when a check at a PLL input
# is made against it, or when core_clk reaches CLKOUT from it through the bypass.
sta::with_output_to_variable clock_text {
    report_checks -path_delay max -format full_clock_expanded -fields input_pin \
        -from [get_clocks core_clk] -to [get_clocks core_clk]
}
puts $report "$mode core_clk paths"
puts $report $clock_text
set clock_slack [regexp {slack \((MET|VIOLATED)\)} $clock_text]

if {$clock_slack && [string first u_pll/CLKOUT $clock_text] >= 0} {
    puts "$mode CLKOUT: the clock paths of core_clk pass it"
    lappend timed CLKOUT
} else {
    finding "$mode: no constrained path of core_clk runs through u_pll/CLKOUT"
}

set pll_ends [find_timing_paths -to [get_pins u_pll/*] -path_delay min_max -group_path_count 1]
if {[llength $pll_ends]} {
    puts "$mode REFCLK: PLL input checks, [describe [worst $pll_ends]]"
    lappend timed REFCLK
} elseif {$clock_slack && [string first u_pll/REFCLK $clock_text] >= 0} {
    puts "$mode REFCLK: clock paths of core_clk pass it through the bypass"
    lappend timed REFCLK
} else {
    finding "$mode: no constrained path is checked against u_pll/REFCLK or passes it"
}
close $report

set untimed {}
foreach pin [concat $data_pins REFCLK CLKOUT] {
    if {$pin ni $timed} {
        lappend untimed $pin
    }
}
if {[llength $untimed]} {
    result "$mode at $corner: [llength $timed] of [expr {[llength $data_pins] + 2}] PLL pins timed, not [join $untimed {, }]"
}
result "$mode at $corner: all [llength $timed] PLL pins timed"
