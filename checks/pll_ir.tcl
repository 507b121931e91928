package require json

lassign $argv run_folder def_file limits_file

source checks/findings.tcl

proc read_file {name} {
    if {![file readable $name]} {
        finding "$name is missing"
        result "the static drop of the PLL rail cannot be read"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# the top's share of the drop, from the specification's limits
set limit ""
set section ""
foreach line [split [read_file $limits_file] \n] {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} continue
    if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit]} break
}
if {$limit eq ""} {
    finding "$limits_file sets no ir_drop_pct under \[limits\]"
    result "no limit for the static drop"
}

# the run must have read the layout that is in the build now
set report [json::json2dict [read_file $run_folder/report.json]]
set inputs [dict get $report inputs]
if {![dict exists $inputs $def_file]} {
    finding "the run in $run_folder did not read $def_file"
} else {
    set digest [lindex [exec sha256sum $def_file] 0]
    if {[dict get $inputs $def_file] ne $digest} {
        finding "the run in $run_folder read another version of $def_file"
    }
}

# supply from the power net's report, voltages at the PLL's own pins
if {![regexp {Supply voltage\s*:\s*([-+0-9.eE]+)} [read_file $run_folder/ir/VDD_PLL.log] -> supply] || $supply <= 0} {
    finding "no supply voltage in $run_folder/ir/VDD_PLL.log"
    result "the static drop of the PLL rail cannot be judged"
}

proc pin_voltages {file} {
    set voltages {}
    foreach line [lrange [split [string trim [read_file $file]] \n] 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            finding "unreadable line in $file: $line"
            continue
        }
        if {[lindex $fields 0] eq "u_pll"} {
            lappend voltages [lindex $fields 5]
        }
    }
    if {[llength $voltages] == 0} {
        finding "$file holds no voltage at a pin of u_pll"
        return 0.0
    }
    return $voltages
}

set power_drop [expr {$supply - [tcl::mathfunc::min {*}[pin_voltages $run_folder/ir/VDD_PLL.voltage.csv]]}]
set ground_drop [expr {[tcl::mathfunc::max {*}[pin_voltages $run_folder/ir/VSS_PLL.voltage.csv]]}]
set figures {}
foreach net {VDD_PLL VSS_PLL} drop [list $power_drop $ground_drop] {
    set percent [expr {100.0 * $drop / $supply}]
    if {$percent > $limit} {
        finding [format "%s drops %.2f mV (%.3f%%) at u_pll, over %s%%" $net [expr {1000.0 * $drop}] $percent $limit]
    }
    lappend figures [format "%s %.2f mV (%.3f%%)" $net [expr {1000.0 * $drop}] $percent]
}

result "[join $figures {, }] of [format %.2f $supply] V at u_pll, at most $limit%, from $run_folder"
