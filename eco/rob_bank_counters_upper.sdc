# each counter's gated leaf of core_clk
foreach index {0 1 2 3 4 5 6 7} {
    create_clock -name counter_clock_$index -period 1250 [get_ports "clock\[$index\]"]
}

# registers and old next values of the 1.0 layout, as they arrive there
# The low halves are given more than their arrival, so that synthesis builds the carries as trees
# and the upper halves' increments beside them, and leaves the layout's wires their share.
set_input_delay 650 -clock counter_clock_0 [get_ports {low_n* step_n* late_high_n}]
set_input_delay 400 -clock counter_clock_0 [get_ports {op_n* select_n* reset*}]
set_input_delay 700 -clock counter_clock_0 [get_ports result_low*]
set_output_delay 300 -clock counter_clock_0 [get_ports result*]
