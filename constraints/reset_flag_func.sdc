# core reset handshake
# the core-reset flag is resynchronized by two core flops before the core
# takes requests again after its reset. One core period bounds the wire, as
# for the request.
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_core_reset_flag.stage4*}] -to [get_cells {u_control_registers.u_reset_flag_sync.stage1*}]
# core_clk and apb_pclk are asynchronous, so the flag has no hold relation to core_clk
set_false_path -hold -from [get_cells {u_core_reset_flag.stage4*}] -to [get_cells {u_control_registers.u_reset_flag_sync.stage1*}]
