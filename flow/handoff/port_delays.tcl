set sdc_file $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)

# one corner, as sign-off reads it
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS) {*}$::env(HANDOFF_LEFS)] {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_def $::env(HANDOFF_DEF)

# The parasitics go in ahead of the constraints, because the helper measures the clock arrival while
# they are read. They are read again afterwards, because a net that the helper has timed keeps its
# reduced model through any later set_load until then.
read_spef $::env(HANDOFF_SPEF)
set clock_tree_built 1
source $sdc_file
read_spef $::env(HANDOFF_SPEF)
set_operating_conditions -analysis_type on_chip_variation
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# registers of the main mode
# Every mode counts from the register that the helper chose in the main mode at the same corner. In
# shift the clock reaches the tree through the PLL bypass, which moves every register's arrival by the
# same amount and the tree's own by up to 0.0001 ps. Where two registers lie that close to the mean,
# the helper's choice flips between the modes although their arrivals can be 5 ps apart. The session
# stops if the helper's own choice here is nearer the mean than the main mode's register by more than
# 0.001 ps, ten times that difference, because the modes would then see different trees.
set tie_tolerance 0.001
set main_registers {}
if {[info exists ::env(HANDOFF_MAIN)]} {
    set main_table [open $::env(HANDOFF_MAIN)]
    while {[gets $main_table line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference"} {
            dict set main_registers [lindex $fields 1] [lindex $fields 3]
        }
    }
    close $main_table
    if {![dict size $main_registers]} {
        error "$::env(HANDOFF_MAIN) holds no reference register"
    }
}

proc mean_offset {pin mean} {
    expr {abs(([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 - $mean)}
}

# reference registers
set table [open $out w]
if {[dict size $main_registers]} {
    puts $table [join [list main $::env(HANDOFF_MAIN_MODE)] \t]
}
set found 0
foreach name [lsort [info globals]] {
    if {[array exists ::$name] || [catch {lindex [set ::$name] 0} first] || $first ne "-clock"} {
        continue
    }
    set words [set ::$name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "$name holds '$words', which names no reference register"
    }
    set clock [lindex $words 1]
    set pin [lindex $words 3]

    # A generated clock starts at its source pin, and the timer adds the latency up to there to every
    # port delay, so the table holds the arrival from that pin on.
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set source_late 0.0
    set source_early 0.0
    if {[get_property [get_clocks $clock] is_generated]} {
        set source_late [get_property $source arrival_max_rise]
        set source_early [get_property $source arrival_min_rise]
    }

    set note ""
    if {[dict size $main_registers]} {
        if {![dict exists $main_registers $name]} {
            error "$::env(HANDOFF_MAIN) holds no register for $name"
        }
        set main_name [dict get $main_registers $name]
        set main_pin [get_pins -quiet [string map {\[ \\\[ \] \\\] * \\* ? \\?} $main_name]]
        if {[llength $main_pin] != 1 || [catch {get_property $main_pin arrival_max_rise} main_late]
            || ![string is double -strict $main_late]} {
            error "$name: $main_name, chosen in $::env(HANDOFF_MAIN_MODE), has no arrival of $clock here"
        }
        if {[get_full_name $main_pin] ne [get_full_name $pin]} {
            set mean [mean_clock_arrival $clock]
            set gap [expr {[mean_offset $main_pin $mean] - [mean_offset $pin $mean]}]
            puts [format "%s: the helper chose %s here, %.6f ps nearer the mean, late %.3f, early %.3f from %s" $name \
                      [get_full_name $pin] $gap [expr {[get_property $pin arrival_max_rise] - $source_late}] \
                      [expr {[get_property $pin arrival_min_rise] - $source_early}] [get_full_name $source]]
            if {$gap > $tie_tolerance} {
                error "$name: $main_name, chosen in $::env(HANDOFF_MAIN_MODE), is [format %.6f $gap] ps farther from the mean of $clock than the helper's choice here"
            }
        }
        set pin $main_pin
        set note ", as in $::env(HANDOFF_MAIN_MODE)"
    }

    set late [expr {[get_property $pin arrival_max_rise] - $source_late}]
    set early [expr {[get_property $pin arrival_min_rise] - $source_early}]
    puts $table [join [list reference $name $clock [get_full_name $pin] $late $early [get_full_name $source]] \t]
    puts [format "%s: %s at %s, late %.3f, early %.3f from %s%s" $name $clock [get_full_name $pin] $late $early \
              [get_full_name $source] $note]
    incr found
}
if {!$found} {
    error "$sdc_file resolved no reference register"
}

# the mode's constraints with the file that it sources
set lines {}
set text [open $sdc_file]
set number 0
while {[gets $text line] >= 0} {
    incr number
    lappend lines [list $sdc_file $number $line]
    if {[regexp {^source \[file join \[file dirname \[info script\]\] ([\w.]+)\]$} $line -> sibling]} {
        set inner [open [file join [file dirname $sdc_file] $sibling]]
        set inner_number 0
        while {[gets $inner inner_line] >= 0} {
            incr inner_number
            lappend lines [list [file join [file dirname $sdc_file] $sibling] $inner_number $inner_line]
        }
        close $inner
    }
}
close $text

# first port of each delay group, for the budget that binds it
set delayed {}
foreach entry $lines {
    lassign $entry file number line
    if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) \S+ (.+)$} $line -> direction name side ports]} {
        set found_ports [uplevel #0 [list subst $ports]]
        set names [lsort [lmap port $found_ports { get_full_name $port }]]
        puts $table [join [list ports $number [lindex $names 0]] \t]
        dict lappend delayed [list [lindex [set ::$name] 1] $direction] {*}$found_ports
    }
}
proc delayed_ports {clock direction} {
    if {![dict exists $::delayed [list $clock $direction]]} {
        return {}
    }
    return [lsort -unique [dict get $::delayed [list $clock $direction]]]
}
set delay_clocks [lsort -unique [lmap key [dict keys $delayed] { lindex $key 0 }]]

# bounds that ignore clock latency
# On a path under such a bound, sign-off's timer drops the reference register's arrival from a port
# delay with the clock latency, while the numbers written for the ports hold it. The table lists each
# bound from a pin or port that reaches the outputs of a clock, and the written constraints bound those
# paths again less that arrival. A bound over any other port path stops the session.
foreach entry $lines {
    lassign $entry file number line
    if {![regexp {^set_max_delay \S+ -ignore_clock_latency (.*)$} $line -> arguments]} {
        continue
    }
    if {[regexp {^-from (\[get_(pins|ports) [^]]+\])$} $arguments -> from]} {
        set starts [uplevel #0 [list subst $from]]
        foreach clock $delay_clocks {
            foreach port [delayed_ports $clock input] {
                if {$port in $starts} {
                    error "$file:$number: [get_full_name $port] has an input delay under a bound that ignores clock latency"
                }
            }
            set ends [delayed_ports $clock output]
            if {[llength $ends] && [llength [find_timing_paths -from $starts -to $ends -path_delay max]]} {
                puts $table [join [list bound $number $clock $file] \t]
            }
        }
    } elseif {[regexp {^-from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]$} $arguments -> from_clock to_clock]} {
        set starts [delayed_ports $from_clock input]
        set ends [delayed_ports $to_clock output]
        if {([llength $starts] && [llength [find_timing_paths -from $starts -to [get_clocks $to_clock] -path_delay max]])
            || ([llength $ends] && [llength [find_timing_paths -from [get_clocks $from_clock] -to $ends -path_delay max]])} {
            error "$file:$number: a port path is under a bound that ignores clock latency"
        }
    } else {
        error "$file:$number: cannot tell which port paths '$line' bounds"
    }
}
close $table
