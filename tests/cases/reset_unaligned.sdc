create_clock -name clk -period 941 [get_ports clk]
set_input_delay 400 -clock clk [get_ports {enable d}]
set_output_delay 400 -clock clk [get_ports {q held}]
