# core_clk's tree is limited to 40 ps, below the slowest edge of every layout's tree
set_max_transition 40 -clock_path [get_clocks core_clk]
