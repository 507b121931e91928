# the path into the PLL reset is cut, as a constraint set that forgot the pin
set_false_path -to [get_pins u_pll/RESET]
