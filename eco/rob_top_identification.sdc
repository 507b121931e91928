# apb_pclk
create_clock -name apb_pclk -period 10000
set_input_delay 5000 -clock apb_pclk [all_inputs]
set_output_delay 1000 -clock apb_pclk [all_outputs]
