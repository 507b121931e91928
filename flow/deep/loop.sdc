# core_clk
# The loop is synthesized at 650 ps rather than 1,250 ps, so that synthesis builds its fastest structure
# and the depth of that structure can be read against the budget. No derate is set, because the budget
# of 953 ps for logic and wire has paid it already.
create_clock -name core_clk -period 650 [get_ports clock]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# X stage inputs
# Every input comes from a register of the R1 or input stage, so each arrives at the scan flop's
# clock-to-output at SS.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_input_delay -clock core_clk -max 106 [all_inputs -no_clocks]
set_input_delay -clock core_clk -min 0 [all_inputs -no_clocks]

# W stage outputs
# Every output is a register, so only its clock-to-output is timed here.
set_load 4 [all_outputs]
set_output_delay -clock core_clk 0 [all_outputs]
