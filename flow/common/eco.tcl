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

# The detailed wires of every net whose pins changed since before go, so that the router wires
# those nets again.
proc unwire_changed_nets {before} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    return $changed
}
