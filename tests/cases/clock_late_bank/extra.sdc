# the clock branch to u_bank0 is made 200 ps slow, as a layout whose bank branch was never balanced
set branch [get_pins -of_objects [get_nets -of_objects [get_pins u_bank0/core_clk]] -filter "direction == output"]
set_assigned_delay -cell -from [get_pins [get_full_name [get_cells -of_objects $branch]]/A] -to $branch 200
