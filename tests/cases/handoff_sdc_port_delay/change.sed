# the -min input delay of cpl_ready is counted from the ideal clock edge, without the early arrival at
# the reference register, as a helper value that was never resolved
s/^\(set_input_delay -clock core_clk -min\) [0-9.]* \(\[get_ports cpl_ready\]\)$/\1 0.00 \2/
