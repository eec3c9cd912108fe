# clocks, both from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, which is used at every corner, so
# their delays get twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# test mode
# scan_mode is static in test. Held high, it bypasses the reset synchronizers
# so that the tester drives both resets, and routes the chains to scan_out
set_case_analysis 1 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# core ports
set core_inputs [get_ports {rx_* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {row_* st_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port and the APB chain
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* apb_presetn scan_in[7]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# inputs that reach both domains
# scan_en shifts the chains of both clocks, and with the core-reset flag
# bypassed core_rst_n reaches the register slice too
set shared_inputs [get_ports {scan_en core_rst_n}]
set_input_delay {*}$apb_outside -max 4000 -add_delay $shared_inputs
set_input_delay {*}$apb_outside -min 0 -add_delay $shared_inputs
set_input_delay {*}$core_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 -add_delay [get_ports scan_en]

# register access handshake
# the functional crossings stay live between shift cycles and keep their
# functional bounds. The request is resynchronized by two core flops.
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_register_slice.request$*}] -to [get_cells {u_control_registers.u_request_sync.stage1*}]
# the two clocks need no phase relation in test either, so the request has no hold relation
set_false_path -hold -from [get_cells {u_register_slice.request$*}] -to [get_cells {u_control_registers.u_request_sync.stage1*}]
# the held access is used only at the synchronized request edge, two core
# periods or more after the request reaches the first stage
set_max_delay 1411 -ignore_clock_latency -from [get_cells {u_register_slice.request_*}] -to [get_clocks core_clk]
# the held access is stable whenever the core acts on it, so it has no hold relation
set_false_path -hold -from [get_cells {u_register_slice.request_*}] -to [get_clocks core_clk]
# the acknowledge is resynchronized by two APB flops
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_control_registers.acknowledge*}] -to [get_cells {u_register_slice.u_acknowledge_sync.stage1*}]
# the two clocks need no phase relation in test either, so the acknowledge has no hold relation
set_false_path -hold -from [get_cells {u_control_registers.acknowledge*}] -to [get_cells {u_register_slice.u_acknowledge_sync.stage1*}]
# the response is taken by the slice only after the synchronized acknowledge
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_control_registers.response_*}] -to [get_cells {u_register_slice.apb_prdata* u_register_slice.apb_pslverr*}]
# the response is stable whenever the slice takes it, so it has no hold relation
set_false_path -hold -from [get_cells {u_control_registers.response_*}] -to [get_cells {u_register_slice.apb_prdata* u_register_slice.apb_pslverr*}]
