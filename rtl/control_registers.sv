module control_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  // bits 31:23 and 15:14 belong to no register field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        cfg_enable,
  output logic        cfg_three_lanes,
  output logic [6:0]  cfg_lock_good,
  output logic [5:0]  cfg_lock_bad,
  output logic [6:0]  cfg_lock_window,
  output logic [7:0]  cfg_marker_period,
  output logic        realign_request,
  output logic [2:0]  lane_active,
  output logic [2:0]  lane_restart,
  output logic [2:0]  inject_arm,
  input  logic [2:0]  inject_done,

  input  logic [2:0]  lane_locked,
  input  logic        aligned,
  input  logic [29:0] skew,
  input  logic [2:0]  bad_header_event,
  input  logic [2:0]  lock_loss_event,
  input  logic [2:0]  write_marker_fault,
  input  logic [2:0]  read_marker_fault,
  input  logic [2:0]  overflow_event,
  input  logic [2:0]  parity_error_event,
  input  logic        realign_event,
  output logic [2:0]  st_lane_lock,
  output logic        st_aligned
);

  // counter n is lane * 5 + kind, and counter 15 is REALIGN_COUNT
  localparam int COUNTERS = 16;
  localparam int REALIGN_COUNTER = 15;

  // request synchronizer and edge
  logic       request_sync;
  logic [1:0] request_settle;
  logic       request_seen;
  logic       request_edge;

  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // the synchronizer reads low for two cycles after reset, so a request still
  // high from before the reset would look new. the edge detector holds as if
  // the request were high until the synchronizer has a real sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_settle <= 2'b00;
      request_seen   <= 1'b1;
    end else begin
      request_settle <= {request_settle[0], 1'b1};
      request_seen   <= request_sync | ~request_settle[1];
    end
  end

  assign request_edge = request_sync & ~request_seen;

  // address decode
  logic                select_ctrl;
  logic                select_lock_cfg;
  logic                select_marker_cfg;
  logic                select_inject;
  logic                select_status;
  logic                select_skew;
  logic [COUNTERS-1:0] select_counter;
  logic                mapped;
  logic                word_aligned;
  logic                low_page;
  logic                counter_page;

  assign word_aligned = request_address[1:0] == 2'b00;
  assign low_page     = word_aligned && request_address[11:6] == 6'h00;
  assign counter_page = word_aligned && request_address[11:7] == 5'b00010;

  assign select_ctrl       = low_page && request_address[5:2] == 4'h0;
  assign select_lock_cfg   = low_page && request_address[5:2] == 4'h1;
  assign select_marker_cfg = low_page && request_address[5:2] == 4'h2;
  assign select_inject     = low_page && request_address[5:2] == 4'h3;
  assign select_status     = low_page && request_address[5:2] == 4'h4;
  assign select_skew       = low_page && request_address[5:2] == 4'h5;

  always_comb begin
    select_counter = '0;
    for (int lane = 0; lane < 3; lane++) begin
      for (int kind = 0; kind < 5; kind++) begin
        select_counter[lane * 5 + kind] = counter_page
                                          && request_address[6:5] == 2'(lane)
                                          && request_address[4:2] == 3'(kind);
      end
    end
    select_counter[REALIGN_COUNTER] = low_page && request_address[5:2] == 4'h8;
  end

  assign mapped = select_ctrl | select_lock_cfg | select_marker_cfg | select_inject
                | select_status | select_skew | (|select_counter);

  // write strobes
  logic                write;
  logic                write_ctrl;
  logic                write_lock_cfg;
  logic                write_marker_cfg;
  logic                write_inject;
  logic [COUNTERS-1:0] counter_clear;

  assign write            = request_edge & request_write;
  assign write_ctrl       = write & select_ctrl;
  assign write_lock_cfg   = write & select_lock_cfg;
  assign write_marker_cfg = write & select_marker_cfg;
  assign write_inject     = write & select_inject;
  assign counter_clear    = {COUNTERS{write & (|request_strobe)}} & select_counter;

  // configuration
  logic [1:0] inject_lane;
  logic       inject_armed;
  logic       lane_two_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable        <= 1'b1;
      cfg_three_lanes   <= 1'b1;
      cfg_lock_good     <= 7'd64;
      cfg_lock_bad      <= 6'd16;
      cfg_lock_window   <= 7'd64;
      cfg_marker_period <= 8'd39;
      inject_lane       <= 2'd0;
      inject_armed      <= 1'b0;
    end else begin
      if (write_ctrl && request_strobe[0]) begin
        cfg_enable      <= request_wdata[0];
        cfg_three_lanes <= request_wdata[1];
      end
      if (write_lock_cfg && request_strobe[0]) begin
        cfg_lock_good <= request_wdata[6:0];
      end
      if (write_lock_cfg && request_strobe[1]) begin
        cfg_lock_bad <= request_wdata[13:8];
      end
      if (write_lock_cfg && request_strobe[2]) begin
        cfg_lock_window <= request_wdata[22:16];
      end
      if (write_marker_cfg && request_strobe[0]) begin
        cfg_marker_period <= request_wdata[7:0];
      end
      if (write_inject && request_strobe[0]) begin
        inject_lane <= request_wdata[1:0];
      end
      if (write_inject && request_strobe[1]) begin
        inject_armed <= request_wdata[8];
      end else if ((inject_done & inject_arm) != 3'b000) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // realign and lane 2 restart pulses, in the cycle after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign_request  <= 1'b0;
      lane_two_restart <= 1'b0;
    end else begin
      realign_request  <= write_ctrl
                          & ((request_strobe[1] & request_wdata[8])
                             | (request_strobe[0] & (request_wdata[1] ^ cfg_three_lanes)));
      lane_two_restart <= write_ctrl & request_strobe[0] & request_wdata[1] & ~cfg_three_lanes;
    end
  end

  assign lane_active  = {cfg_three_lanes, 2'b11};
  assign lane_restart = {lane_two_restart, 2'b00};

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      inject_arm[lane] = inject_armed && inject_lane == 2'(lane);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_lane_lock <= 3'b000;
      st_aligned   <= 1'b0;
    end else begin
      st_lane_lock <= lane_locked;
      st_aligned   <= aligned;
    end
  end

  // counter events
  logic [COUNTERS-1:0][1:0] increment;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      increment[lane * 5 + 0] = {1'b0, bad_header_event[lane] & lane_active[lane]};
      increment[lane * 5 + 1] = {1'b0, lock_loss_event[lane] & lane_active[lane]};
      increment[lane * 5 + 2] = {write_marker_fault[lane] & read_marker_fault[lane],
                                 write_marker_fault[lane] ^ read_marker_fault[lane]}
                                & {2{lane_active[lane]}};
      increment[lane * 5 + 3] = {1'b0, overflow_event[lane] & lane_active[lane]};
      increment[lane * 5 + 4] = {1'b0, parity_error_event[lane] & lane_active[lane]};
    end
    increment[REALIGN_COUNTER] = {1'b0, realign_event};
  end

  // saturating counters
  logic [COUNTERS-1:0][15:0] counter_value;

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic        counter_enable;
    logic        gated_clk;
    logic [16:0] sum;
    logic [15:0] count;

    // a clear in the cycle of an event leaves the event counted
    assign counter_enable = (increment[counter] != 2'd0) | counter_clear[counter];
    assign sum = {1'b0, counter_clear[counter] ? 16'h0000 : count} + {15'd0, increment[counter]};

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (counter_enable),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= 16'h0000;
      end else begin
        count <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end

    assign counter_value[counter] = count;
  end

  // read data
  logic [29:0] read_value;

  always_comb begin
    read_value = '0;
    read_value |= {30{select_ctrl}} & {28'd0, cfg_three_lanes, cfg_enable};
    read_value |= {30{select_lock_cfg}}
                  & {7'd0, cfg_lock_window, 2'd0, cfg_lock_bad, 1'b0, cfg_lock_good};
    read_value |= {30{select_marker_cfg}} & {22'd0, cfg_marker_period};
    read_value |= {30{select_inject}} & {21'd0, inject_armed, 6'd0, inject_lane};
    read_value |= {30{select_status}} & {25'd0, st_aligned, 1'b0, st_lane_lock};
    read_value |= {30{select_skew}} & skew;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      read_value |= {30{select_counter[counter]}} & {14'd0, counter_value[counter]};
    end
  end

  // response holding register, outside the core reset so that it holds
  // while the acknowledge returns across a core reset
  always_ff @(posedge clk) begin
    if (request_edge) begin
      response_rdata[29:0] <= request_write ? 30'd0 : read_value;
      response_error       <= ~mapped;
    end
  end

  assign response_rdata[31:30] = 2'b00;

  // acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (request_edge) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
