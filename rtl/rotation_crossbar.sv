module rotation_crossbar #(
  parameter int CROSSBAR_BLOCKS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         cfg_three_lanes,
  input  logic [2:0]   fill_valid,
  input  logic [479:0] fill_data,
  output logic [2:0]   queue_pop,
  output logic [2:0]   parity_error_event,
  output logic [395:0] row_data,
  output logic         row_valid,
  output logic         row_cw_start,
  output logic [1:0]   row_lanes,

  output logic [2:0]   head_valid,
  output logic [2:0]   head_marker,
  output logic [23:0]  head_sequence,
  output logic [2:0]   take_lanes,
  output logic         plan_three_lanes,
  input  logic         take,
  input  logic [2:0]   head_pop
);

  // a slot is the block in row order (header 3:0, payload 131:4) with its
  // byte parity in 147:132
  localparam int SLOT_BITS = 148;

  // head queues
  logic [159:0]         head_entry [3];
  logic [SLOT_BITS-1:0] head_block [3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_queue
    head_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .flush      (flush),
      .fill_valid (fill_valid[lane]),
      .fill_data  (fill_data[160*lane +: 160]),
      .pop        (head_pop[lane]),
      .head_valid (head_valid[lane]),
      .head_data  (head_entry[lane])
    );

    assign head_marker[lane]          = head_entry[lane][148];
    assign head_sequence[8*lane +: 8] = head_entry[lane][156:149];
    assign head_block[lane]           = {head_entry[lane][147:132], head_entry[lane][127:0], head_entry[lane][131:128]};
  end

  assign queue_pop = head_pop;

  // take plan
  // the next take is planned a cycle ahead and held in registers, so the
  // lane selects of the rotation mux come straight from flops
  typedef struct packed {
    logic [1:0] slot;
    logic [2:0] used;
    logic [2:0] lane0;
    logic [2:0] lane1;
    logic [2:0] lane2;
    logic [2:0] lanes;
    logic [1:0] slot_after;
    logic [2:0] lane_after;
  } take_plan_t;

  // slot is the row position of the next stream block and lane is its lane
  // (one-hot), and a take of two fills that slot and the one after it
  function automatic take_plan_t plan_take(input logic three, input logic [1:0] slot, input logic [2:0] lane);
    take_plan_t plan;
    logic [2:0] step1;
    logic [2:0] step2;
    logic [2:0] swap;
    logic [2:0] second;
    step1 = {lane[1:0], lane[2]};
    step2 = {lane[0], lane[2:1]};
    swap  = {1'b0, lane[0], lane[1]};
    if (!three) begin
      second = swap;
    end else if (slot == 2'd2) begin
      second = step2;
    end else begin
      second = step1;
    end
    plan.slot       = slot;
    plan.lane0      = lane;
    plan.lane1      = lane;
    plan.lane2      = lane;
    plan.lanes      = lane | second;
    plan.lane_after = three ? lane : swap;
    if (CROSSBAR_BLOCKS == 3 && three) begin
      plan.used       = 3'b111;
      plan.lane1      = step1;
      plan.lane2      = step2;
      plan.lanes      = 3'b111;
      plan.slot_after = 2'd0;
      plan.lane_after = step1;
    end else if (slot == 2'd0) begin
      plan.used       = 3'b011;
      plan.lane1      = second;
      plan.slot_after = 2'd2;
      if (three) begin
        plan.lane_after = step2;
      end
    end else if (slot == 2'd1) begin
      plan.used       = 3'b110;
      plan.lane2      = second;
      plan.slot_after = 2'd0;
    end else begin
      plan.used       = 3'b101;
      plan.lane0      = second;
      plan.slot_after = 2'd1;
    end
    return plan;
  endfunction

  logic       three_lanes;
  logic       row_odd;
  take_plan_t plan;
  logic [2:0] slot_lane [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      three_lanes <= 1'b1;
      row_odd     <= 1'b0;
      plan        <= plan_take(1'b1, 2'd0, 3'b001);
    end else if (flush) begin
      three_lanes <= cfg_three_lanes;
      row_odd     <= 1'b0;
      plan        <= plan_take(cfg_three_lanes, 2'd0, 3'b001);
    end else if (take) begin
      plan <= plan_take(three_lanes, plan.slot_after, plan.lane_after);
      if (plan.used[2]) begin
        row_odd <= ~row_odd;
      end
    end
  end

  assign take_lanes       = plan.lanes;
  assign plan_three_lanes = three_lanes;
  assign slot_lane[0]     = plan.lane0;
  assign slot_lane[1]     = plan.lane1;
  assign slot_lane[2]     = plan.lane2;

  // take register, one slot per row position
  logic [SLOT_BITS-1:0] take_block  [3];
  logic [2:0]           take_source [3];
  logic [2:0]           take_used;
  logic                 take_row_end;
  logic [1:0]           take_direct;
  logic [1:0]           take_carry;
  logic                 take_cw_start;
  logic                 take_three_lanes;

  for (genvar slot = 0; slot < 3; slot++) begin : g_take
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] slot_block;
    logic [SLOT_BITS-1:0] slot_taken;
    logic [2:0]           slot_source;

    assign slot_block = ({SLOT_BITS{slot_lane[slot][0]}} & head_block[0])
                      | ({SLOT_BITS{slot_lane[slot][1]}} & head_block[1])
                      | ({SLOT_BITS{slot_lane[slot][2]}} & head_block[2]);

    clock_gate u_take_gate (
      .clk       (clk),
      .enable    (take & plan.used[slot]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_taken  <= slot_block;
      slot_source <= slot_lane[slot];
    end

    assign take_block[slot]  = slot_taken;
    assign take_source[slot] = slot_source;
  end

  // slots below the start slot belong to the following row and are
  // carried, as are the slots of a take that leaves its row open
  always_ff @(posedge clk) begin
    if (!rst_n || !take) begin
      take_used  <= 3'b000;
      take_carry <= 2'b00;
    end else begin
      take_used     <= plan.used;
      take_carry[0] <= plan.used[0] & ~(plan.used[2] & plan.slot == 2'd0);
      take_carry[1] <= plan.used[1] & ~(plan.used[2] & plan.slot != 2'd2);
    end
  end

  // a take that fills the last slot completes a row
  assign take_row_end = take_used[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_direct      <= 2'b00;
      take_cw_start    <= 1'b0;
      take_three_lanes <= 1'b0;
    end else if (take) begin
      take_direct[0]   <= (plan.slot == 2'd0);
      take_direct[1]   <= (plan.slot != 2'd2);
      take_cw_start    <= ~row_odd;
      take_three_lanes <= three_lanes;
    end
  end

  // parity
  logic [2:0] slot_parity_fail;
  logic [2:0] parity_fail_lanes;

  for (genvar slot = 0; slot < 3; slot++) begin : g_parity
    logic [15:0] byte_fail;

    for (genvar index = 0; index < 16; index++) begin : g_byte
      assign byte_fail[index] = ^{take_block[slot][4 + 8*index +: 8], take_block[slot][132 + index]};
    end

    assign slot_parity_fail[slot] = take_used[slot] & (|byte_fail);
  end

  assign parity_fail_lanes = (slot_parity_fail[0] ? take_source[0] : 3'b000)
                           | (slot_parity_fail[1] ? take_source[1] : 3'b000)
                           | (slot_parity_fail[2] ? take_source[2] : 3'b000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error_event <= 3'b000;
    end else begin
      parity_error_event <= parity_fail_lanes;
    end
  end

  // carry
  logic [131:0] carry_block [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_carry
    logic         carry_clk;
    logic [131:0] carried;

    clock_gate u_carry_gate (
      .clk       (clk),
      .enable    (take_carry[slot]),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carried <= take_block[slot][131:0];
    end

    assign carry_block[slot] = carried;
  end

  // packer and output register
  logic [395:0] packed_row;
  logic         row_clk;

  assign packed_row[131:0]   = take_direct[0] ? take_block[0][131:0] : carry_block[0];
  assign packed_row[263:132] = take_direct[1] ? take_block[1][131:0] : carry_block[1];
  assign packed_row[395:264] = take_block[2][131:0];

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (take_row_end),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_data     <= '0;
      row_cw_start <= 1'b0;
      row_lanes    <= 2'd0;
    end else begin
      row_data     <= packed_row;
      row_cw_start <= take_cw_start;
      row_lanes    <= take_three_lanes ? 2'd3 : 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= take_row_end;
    end
  end

endmodule
