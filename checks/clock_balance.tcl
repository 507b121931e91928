source checks/findings.tcl
source checks/flat_design.tcl

# A bank's port budgets count from the mean clock arrival at its port registers and the top's from
# the mean at the top's registers, so the two means must agree across the boundary. The window is the
# 30 ps that the specification allows registers on port paths at ASAP7.
set window 30.0

# the clock pin of the register behind a path's start or end pin, or nothing for a port
proc clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $candidate is_register_clock]} {
            return [get_full_name $candidate]
        }
    }
    return ""
}

proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# the registers on both sides of the paths through some pins, as {start_side end_side}
proc path_registers {pins} {
    set starts [dict create]
    set ends [dict create]
    foreach end [find_timing_paths -through $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start_pin [clock_pin [get_property $end startpoint]]
        set end_pin [clock_pin [get_property $end endpoint]]
        if {$start_pin ne ""} {
            dict set starts $start_pin 1
        }
        if {$end_pin ne ""} {
            dict set ends $end_pin 1
        }
    }
    list [dict keys $starts] [dict keys $ends]
}

# banks against the top
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
    set inputs [get_pins [lmap port {req_valid req_data* cpl_ready ack_ready rst_n} { format %s/%s $bank $port }]]
    set outputs [get_pins [lmap port {req_ready cpl_valid cpl_data* ack_valid ack_data* rsp_valid rsp_data*} { format %s/%s $bank $port }]]
    lassign [path_registers $inputs] top_senders bank_receivers
    lassign [path_registers $outputs] bank_senders top_receivers
    set bank_side [lsort -unique [concat $bank_receivers $bank_senders]]
    set top_side [lsort -unique [concat $top_senders $top_receivers]]
    if {[llength $bank_side] == 0 || [llength $top_side] == 0} {
        finding "no register paths cross the pins of $bank"
        continue
    }
    set bank_mean [mean $bank_side]
    set top_mean [mean $top_side]
    set offset [expr {$bank_mean - $top_mean}]
    puts [format "%s %s: port registers %.1f ps (%d), top registers facing it %.1f ps (%d), offset %+.1f ps" \
              $corner $bank $bank_mean [llength $bank_side] $top_mean [llength $top_side] $offset]
    if {abs($offset) > $window} {
        finding [format "%s at %s: the port registers are clocked %+.1f ps from the top registers facing them, beyond %.0f ps" \
                     $bank $corner $offset $window]
    }
    lappend offsets [format %+.1f $offset]
}

# insertion delay and skew
set port_pins [get_ports {ing_valid* ing_data* ing_ready* cpl_valid cpl_ready cpl_data* ack_valid ack_ready ack_data*}]
lassign [path_registers $port_pins] port_senders port_receivers
set port_registers [lsort -unique [concat $port_senders $port_receivers]]
set port_arrivals [lmap pin $port_registers { arrival $pin }]
set clock_out [get_property [get_ports core_clk_out] arrival_max_rise]
puts [format "%s insertion from u_pll/CLKOUT: %.1f ps mean at %d top port registers (%.1f to %.1f), %.1f ps at core_clk_out" \
          $corner [mean $port_registers] [llength $port_registers] [tcl::mathfunc::min {*}$port_arrivals] \
          [tcl::mathfunc::max {*}$port_arrivals] $clock_out]

set levels [dict create]
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter is_register_clock] {
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_bank[0-3])/} $name -> bank] ? $bank : "top"}]
    dict lappend levels $level [get_property $pin arrival_max_rise]
}
set spreads {}
dict for {level arrivals} $levels {
    lappend spreads [format "%s %.1f to %.1f" $level [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
puts "$corner core_clk arrival at registers, ps: [join $spreads {, }]"

result [format "%s: bank port registers against the top's %s ps (within %.0f ps), insertion %.1f ps to the top's port registers" \
            $corner [join $offsets {, }] $window [mean $port_registers]]
