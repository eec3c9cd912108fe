rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_256x32.sv
rtl/lane_front_end.sv
rtl/deskew_fifo.sv
rtl/alignment_controller.sv
rtl/head_queue.sv
rtl/rotation_crossbar.sv
rtl/register_slice.sv
rtl/control_registers.sv
rtl/lane_aggregator.sv
tb/fakeram_256x64.v
tb/fakeram7_256x32.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/lane_aggregator_model.sv
tb/lane_aggregator_tb.sv
tb/macro_write_check.sv
