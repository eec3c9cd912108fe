module gating_duty;
  timeunit 1ns;
  timeprecision 1ps;

  // enables sampled at each core clock edge of the power window
  localparam int LANE_ENABLES = 5;
  localparam int FIFO_ENABLES = 3;

  longint from_ns;
  longint to_ns;
  int     cycles;
  int     lane_count [3][LANE_ENABLES];
  int     fifo_count [3][FIFO_ENABLES];
  int     slice_cycles;
  int     slice_count;

  string lane_names [LANE_ENABLES] = '{"word_data", "window", "raw_block", "history", "block_data"};
  string fifo_names [FIFO_ENABLES] = '{"write_entry", "bank write data", "fill_data"};

  logic [LANE_ENABLES-1:0] lane_enable [3];
  logic [FIFO_ENABLES-1:0] fifo_enable [3];

  assign lane_enable[0] = {lane_aggregator_tb.dut.g_lane[0].u_front_end.u_block_gate.enable,
                           lane_aggregator_tb.dut.g_lane[0].u_front_end.u_history_gate.enable,
                           lane_aggregator_tb.dut.g_lane[0].u_front_end.u_raw_gate.enable,
                           lane_aggregator_tb.dut.g_lane[0].u_front_end.u_window_gate.enable,
                           lane_aggregator_tb.dut.g_lane[0].u_front_end.u_word_gate.enable};
  assign lane_enable[1] = {lane_aggregator_tb.dut.g_lane[1].u_front_end.u_block_gate.enable,
                           lane_aggregator_tb.dut.g_lane[1].u_front_end.u_history_gate.enable,
                           lane_aggregator_tb.dut.g_lane[1].u_front_end.u_raw_gate.enable,
                           lane_aggregator_tb.dut.g_lane[1].u_front_end.u_window_gate.enable,
                           lane_aggregator_tb.dut.g_lane[1].u_front_end.u_word_gate.enable};
  assign lane_enable[2] = {lane_aggregator_tb.dut.g_lane[2].u_front_end.u_block_gate.enable,
                           lane_aggregator_tb.dut.g_lane[2].u_front_end.u_history_gate.enable,
                           lane_aggregator_tb.dut.g_lane[2].u_front_end.u_raw_gate.enable,
                           lane_aggregator_tb.dut.g_lane[2].u_front_end.u_window_gate.enable,
                           lane_aggregator_tb.dut.g_lane[2].u_front_end.u_word_gate.enable};

  // the two bank gates of a FIFO count as one, since they never open together
  assign fifo_enable[0] = {lane_aggregator_tb.dut.g_lane[0].u_fifo.u_capture_gate.enable,
                           |lane_aggregator_tb.dut.g_lane[0].u_fifo.bank_write,
                           lane_aggregator_tb.dut.g_lane[0].u_fifo.u_write_gate.enable};
  assign fifo_enable[1] = {lane_aggregator_tb.dut.g_lane[1].u_fifo.u_capture_gate.enable,
                           |lane_aggregator_tb.dut.g_lane[1].u_fifo.bank_write,
                           lane_aggregator_tb.dut.g_lane[1].u_fifo.u_write_gate.enable};
  assign fifo_enable[2] = {lane_aggregator_tb.dut.g_lane[2].u_fifo.u_capture_gate.enable,
                           |lane_aggregator_tb.dut.g_lane[2].u_fifo.bank_write,
                           lane_aggregator_tb.dut.g_lane[2].u_fifo.u_write_gate.enable};

  initial begin
    if (!$value$plusargs("duty_from_ns=%d", from_ns) || !$value$plusargs("duty_to_ns=%d", to_ns)) begin
      $fatal(1, "gating_duty: +duty_from_ns and +duty_to_ns are needed");
    end
    cycles = 0;
    slice_cycles = 0;
    slice_count = 0;
    foreach (lane_count[lane, index]) lane_count[lane][index] = 0;
    foreach (fifo_count[lane, index]) fifo_count[lane][index] = 0;
  end

  always @(posedge lane_aggregator_tb.core_clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      for (int lane = 0; lane < 3; lane++) begin
        for (int index = 0; index < LANE_ENABLES; index++) begin
          if (lane_enable[lane][index] === 1'b1) lane_count[lane][index]++;
        end
        for (int index = 0; index < FIFO_ENABLES; index++) begin
          if (fifo_enable[lane][index] === 1'b1) fifo_count[lane][index]++;
        end
      end
    end
  end

  // the response register loads on a completed or failed access
  always @(posedge lane_aggregator_tb.apb_pclk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      slice_cycles++;
      if (lane_aggregator_tb.dut.u_register_slice.complete === 1'b1 || lane_aggregator_tb.dut.u_register_slice.fail === 1'b1)
        slice_count++;
    end
  end

  final begin
    if (cycles == 0) begin
      $display("gating_duty: FAIL, no core cycle in the window");
    end else begin
      $display("gating_duty: window %0d to %0d ns, %0d core cycles", from_ns, to_ns, cycles);
      for (int lane = 0; lane < 3; lane++) begin
        for (int index = 0; index < LANE_ENABLES; index++)
          $display("duty lane %0d front_end.%-16s %5.1f%%", lane, lane_names[index],
                   100.0 * lane_count[lane][index] / cycles);
        for (int index = 0; index < FIFO_ENABLES; index++)
          $display("duty lane %0d fifo.%-21s %5.1f%%", lane, fifo_names[index],
                   100.0 * fifo_count[lane][index] / cycles);
      end
      $display("duty register_slice.apb_prdata        %5.1f%% of %0d apb cycles", 
               slice_cycles ? 100.0 * slice_count / slice_cycles : 0.0, slice_cycles);
      $display("gating_duty: PASS");
    end
  end

endmodule
