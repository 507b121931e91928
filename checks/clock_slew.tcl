source checks/findings.tcl
source checks/flat_design.tcl

set report [open $::env(CHECK_REPORT) w]
puts $report [join {clock pin slew limit limit_from} "\t"]

if {[sta::unit_scale time] != 1e-12} {
    finding "the timer's time unit is [sta::unit_scale time] s, not 1 ps"
}

# limits that the timer gives
# The report lists every pin with a slew limit, from Liberty or the constraints. The timer applies a
# library's default_max_transition to output pins only, so the SRAM's clock pins get no limit there.
sta::with_output_to_variable text {
    report_check_types -max_slew -max_count 100000000 -no_line_splits
}
set timer_limits [dict create]
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $line -> name limit]} {
        dict set timer_limits $name $limit
    } elseif {![regexp {^(max slew|Pin\s+Limit\s+Slew\s+Slack|-+|\s*)$} $line]} {
        finding "unread line in the timer's slew report: $line"
    }
}
if {[dict size $timer_limits] == 0} {
    finding "the timer's slew report gives no limit"
}

# drivers without parasitics
# A clock net without them would be timed without its wire, so its slew would be too low.
sta::with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated [dict create]
set expected 0
foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> count]} {
        incr expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        dict set unannotated $name 1
    } elseif {$line ne ""} {
        finding "unread line in the timer's parasitics report: $line"
    }
}
if {[dict size $unannotated] != $expected} {
    finding "the timer's parasitics report counts $expected drivers without parasitics and names [dict size $unannotated]"
}

# library defaults
# An input pin without a limit of its own takes its library's default, 227 ps for the SRAM.
set defaults [dict create]
foreach library [get_libs *] {
    set file [get_property $library filename]
    set channel [open $file]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    set scale ""
    set default ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*time_unit\s*:\s*"?([0-9]+)(ps|ns)"?} $line -> count unit]} {
            set scale [expr {$count * ($unit eq "ns" ? 1000.0 : 1.0)}]
        }
        regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> default
        if {[regexp {^\s*cell\s*\(} $line]} {
            break
        }
    }
    close $channel
    if {$scale ne "" && $default ne ""} {
        dict set defaults [get_name $library] [expr {$default * $scale}]
    }
}

proc pin_slew {pin} {
    get_property $pin slew_max
}

# limit of a cell pin, as {limit source}, or {} where there is none
proc cell_pin_limit {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::timer_limits $name]} {
        return [list [dict get $::timer_limits $name] timer]
    }
    set library [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] library]
    set library [get_name $library]
    if {[dict exists $::defaults $library]} {
        return [list [dict get $::defaults $library] "$library default"]
    }
    return {}
}

# the cell pins on a net, hierarchical pins aside
proc net_cell_pins {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc lowest_limit {pins} {
    set lowest {}
    foreach pin $pins {
        set limit [cell_pin_limit $pin]
        if {$limit eq {}} {
            continue
        }
        if {$lowest eq {} || [lindex $limit 0] < [lindex $lowest 0]} {
            set lowest [list [lindex $limit 0] "[lindex $limit 1] at [get_full_name $pin]"]
        }
    }
    return $lowest
}

# clock network pins
# A bank's clock pin sits between two nets, and the timer gives it the slew of the top's driver. Its slew
# is taken instead at the cell pins of the bank's own net, where the edge is slowest.
set measures {}
foreach pin [get_pins -hierarchical *] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical]} {
        set inner [net_cell_pins [get_nets -quiet $name]]
        if {[llength $inner] == 0} {
            finding "no cell pin behind the hierarchical clock pin $name"
            continue
        }
        set slowest [lindex $inner 0]
        foreach cell_pin $inner {
            if {[pin_slew $cell_pin] > [pin_slew $slowest]} {
                set slowest $cell_pin
            }
        }
        lappend measures [list $clocks $name [pin_slew $slowest] [lowest_limit $inner] bank]
    } else {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} {
            set kind memory
        } elseif {[get_property $cell is_macro]} {
            set kind macro
        } elseif {[get_property $pin is_register_clock]} {
            set kind register
        } else {
            set kind cell
        }
        lappend measures [list $clocks $name [pin_slew $pin] [cell_pin_limit $pin] $kind]
        if {[dict exists $unannotated $name]} {
            finding "no parasitics on the clock net that $name drives"
        }
    }
}
foreach port [get_ports *] {
    set clocks [get_property $port clocks]
    if {[llength $clocks] == 0} {
        continue
    }
    set limit [lowest_limit [net_cell_pins [get_nets -of_objects $port]]]
    lappend measures [list $clocks [get_full_name $port] [pin_slew $port] $limit port]
    if {[dict exists $unannotated [get_full_name $port]]} {
        finding "no parasitics on the clock net that [get_full_name $port] drives"
    }
}

set unclocked 0
foreach pin [get_pins -of_objects [all_registers] -filter is_register_clock] {
    if {[llength [get_property $pin clocks]] == 0} {
        incr unclocked
        if {$unclocked <= 10} {
            finding "no clock reaches [get_full_name $pin]"
        }
    }
}
if {$unclocked > 10} {
    finding "no clock reaches [expr {$unclocked - 10}] more register clock pins"
}

# judgement per clock
set clock_names [lmap clock [all_clocks] { get_name $clock }]
if {[llength $clock_names] == 0} {
    finding "$mode defines no clock"
}
foreach clock $clock_names {
    set counts($clock) [dict create pin 0 register 0 memory 0 macro 0 bank 0 port 0 cell 0]
    set worst($clock) {}
    set margin($clock) {}
    set register_worst($clock) {}
    set over($clock) 0
}
foreach measure $measures {
    lassign $measure clocks name slew limit kind
    if {![string is double -strict $slew] || $slew < 0} {
        finding "no slew at $name"
        continue
    }
    if {$limit eq {}} {
        finding "no slew limit at $name"
        continue
    }
    lassign $limit value source
    foreach clock [lmap clock $clocks { get_name $clock }] {
        puts $report [join [list $clock $name [format %.2f $slew] [format %.2f $value] $source] "\t"]
        dict incr counts($clock) pin
        dict incr counts($clock) $kind
        if {$worst($clock) eq {} || $slew > [lindex $worst($clock) 1]} {
            set worst($clock) [list $name $slew $value]
        }
        if {$margin($clock) eq {} || $value - $slew < [lindex $margin($clock) 1]} {
            set margin($clock) [list $name [expr {$value - $slew}] $value]
        }
        if {$kind eq "register" && ($register_worst($clock) eq {} || $slew > [lindex $register_worst($clock) 1])} {
            set register_worst($clock) [list $name $slew]
        }
        if {$slew > $value} {
            if {[incr over($clock)] <= 10} {
                finding [format "%s %s %s: %.1f ps at %s, over its limit of %.1f ps (%s)" \
                             $mode $corner $clock $slew $name $value $source]
            }
        }
    }
}
close $report

set figures {}
foreach clock $clock_names {
    if {$over($clock) > 10} {
        finding "$mode $corner $clock: [expr {$over($clock) - 10}] more pins over their limits"
    }
    if {[dict get $counts($clock) pin] == 0} {
        finding "$mode $corner $clock: no pin of its tree was found"
        lappend figures "$clock without pins"
        continue
    }
    set count [dict get $counts($clock) pin]
    set parts [format "%d register, %d SRAM, %d other macro, %d bank, %d port" [dict get $counts($clock) register] \
                   [dict get $counts($clock) memory] [dict get $counts($clock) macro] [dict get $counts($clock) bank] \
                   [dict get $counts($clock) port]]
    lassign $worst($clock) name slew limit
    lassign $margin($clock) margin_name margin_value margin_limit
    puts [format "%s %s %s: %d pins (%s), worst %.1f ps at %s (limit %.0f ps), least margin %.1f ps at %s (limit %.0f ps)" \
              $mode $corner $clock $count $parts $slew $name $limit $margin_value $margin_name $margin_limit]
    if {$corner eq "tt" && $register_worst($clock) ne {}} {
        puts [format "%s %s %s: register clock pins up to %.1f ps at %s (judged by sign-off, not here)" \
                  $mode $corner $clock [lindex $register_worst($clock) 1] [lindex $register_worst($clock) 0]]
    }
    lappend figures [format "%s %.1f" $clock $slew]
}
foreach measure $measures {
    lassign $measure clocks name slew limit kind
    if {$kind eq "bank" && $limit ne {}} {
        puts [format "%s %s bank pin %s: %.1f ps (limit %.0f ps)" $mode $corner $name $slew [lindex $limit 0]]
    }
}

result [format "%s %s: worst clock slew %s ps, %d pins" $mode $corner [join $figures {, }] [llength $measures]]
