create_clock -name clk -period 800 [get_ports clk]
set_input_delay 300 -clock clk [get_ports {scan_en d}]
set_output_delay 300 -clock clk [get_ports {q rst_n}]
