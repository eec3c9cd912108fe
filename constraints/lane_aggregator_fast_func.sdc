# clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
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

# test inputs
# scan_en is low in functional operation, which keeps every scan flop on its
# functional input and every clock gate's test enable off
set_case_analysis 0 [get_ports scan_en]
# scan_mode low selects the reset synchronizers and holds scan_out low
set_case_analysis 0 [get_ports scan_mode]
# the chain inputs are tied low at the router outside test
set_case_analysis 0 [get_ports scan_in*]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# lane inputs
set lane_inputs [get_ports rx_*]
set_input_delay {*}$core_outside -max 400 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

# output rows
set row_outputs [get_ports row_*]
set_output_delay {*}$core_outside -max 470 $row_outputs
set_output_delay {*}$core_outside -min 0 $row_outputs

# status
set status_outputs [get_ports st_*]
set_output_delay {*}$core_outside -max 450 $status_outputs
set_output_delay {*}$core_outside -min 0 $status_outputs

# register port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets
# core_rst_n is asserted asynchronously and reaches only the clear pins of the
# core reset synchronizer's first two stages. One core period keeps its wire
# short and lands the release within one cycle of the pin.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells {u_core_reset.stage1* u_core_reset.stage2*}]
# the release is resynchronized, so no hold relation to core_clk exists
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {u_core_reset.stage1* u_core_reset.stage2*}]
# apb_presetn reaches only the APB reset synchronizer, bounded as core_rst_n
set_max_delay 800 -ignore_clock_latency -from [get_ports apb_presetn] -to [get_cells {u_apb_reset.stage1* u_apb_reset.stage2*}]
# the release is resynchronized, so no hold relation to apb_pclk exists
set_false_path -hold -from [get_ports apb_presetn] -to [get_cells {u_apb_reset.stage1* u_apb_reset.stage2*}]
# the core-reset flag is cleared asynchronously by the synchronized core
# reset, and its own stages on apb_pclk resynchronize it. One core period
# bounds the wire across the block.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_core_reset.stage4*}] -to [get_cells {u_core_reset_flag.stage1* u_core_reset_flag.stage2*}]
# core_clk and apb_pclk are asynchronous, so the flag has no hold relation
set_false_path -hold -from [get_cells {u_core_reset.stage4*}] -to [get_cells {u_core_reset_flag.stage1* u_core_reset_flag.stage2*}]

# register access handshake
# the request is resynchronized by two core flops. One core period bounds the
# wire and keeps the handshake's latency as the interface reference gives it.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_register_slice.request$*}] -to [get_cells {u_control_registers.u_request_sync.stage1*}]
# core_clk and apb_pclk are asynchronous, so the request has no hold relation
set_false_path -hold -from [get_cells {u_register_slice.request$*}] -to [get_cells {u_control_registers.u_request_sync.stage1*}]
# the direction, address, data and strobes are launched with the request and
# held while it is high. The core acts on them at the synchronized request
# edge, two core periods or more after the request reaches the first stage.
# One and a half core periods bound them through the decode, which leaves half
# a period for the first stage's setup and settling.
set_max_delay 1200 -ignore_clock_latency -from [get_cells {u_register_slice.request_*}] -to [get_clocks core_clk]
# the held access is stable whenever the core acts on it, so it has no hold relation
set_false_path -hold -from [get_cells {u_register_slice.request_*}] -to [get_clocks core_clk]
# the acknowledge is resynchronized by two APB flops, bounded as the request
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_control_registers.acknowledge*}] -to [get_cells {u_register_slice.u_acknowledge_sync.stage1*}]
# core_clk and apb_pclk are asynchronous, so the acknowledge has no hold relation
set_false_path -hold -from [get_cells {u_control_registers.acknowledge*}] -to [get_cells {u_register_slice.u_acknowledge_sync.stage1*}]
# the response holding register is loaded with the acknowledge's rise and is
# taken by the slice only after the synchronized acknowledge, at least one APB
# period later. One core period bounds it, as the acknowledge.
set_max_delay 800 -ignore_clock_latency -from [get_cells {u_control_registers.response_*}] -to [get_cells {u_register_slice.apb_prdata* u_register_slice.apb_pslverr*}]
# the response is stable whenever the slice takes it, so it has no hold relation
set_false_path -hold -from [get_cells {u_control_registers.response_*}] -to [get_cells {u_register_slice.apb_prdata* u_register_slice.apb_pslverr*}]
