module alignment_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic        cfg_three_lanes,
  input  logic [7:0]  cfg_marker_period,
  input  logic        realign_request,
  // lock state is implied by the flagged heads, only its loss realigns
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  lane_locked,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]  lock_loss_event,
  input  logic [2:0]  overflow_event,
  input  logic [2:0]  write_marker_fault,
  input  logic [29:0] held_count,
  output logic        flush,
  output logic        aligned,
  output logic [29:0] skew,
  output logic [2:0]  read_marker_fault,
  output logic        realign_event,

  input  logic [2:0]  head_valid,
  input  logic [2:0]  head_marker,
  input  logic [23:0] head_sequence,
  input  logic [2:0]  take_lanes,
  input  logic        plan_three_lanes,
  output logic        take,
  output logic [2:0]  head_pop
);

  logic [2:0] active;
  logic [7:0] sequence_of [3];

  assign active = {cfg_three_lanes, 2'b11};

  for (genvar lane = 0; lane < 3; lane++) begin : g_sequence
    assign sequence_of[lane] = head_sequence[8*lane +: 8];
  end

  logic searching;
  logic releasing;

  // a plan made for the other lane mode is not used, because the mode has
  // just changed and its flush is at most a cycle away
  assign searching = ~flush & ~aligned;
  assign releasing = ~flush & aligned & cfg_enable & (plan_three_lanes == cfg_three_lanes);

  // marker search
  logic [2:0] flagged;
  logic       all_flagged;
  logic       same01;
  logic       same02;
  logic       same12;
  logic       newer10;
  logic       newer20;
  logic       newer21;
  logic [2:0] newest;
  logic [2:0] older;
  logic       align;
  logic [2:0] discard;

  // a is newer than b when (a - b) modulo 256 is 1 to 127, formed from a
  // compare of the low seven bits to keep a carry chain off the pop path
  function automatic logic is_newer(input logic [7:0] a, input logic [7:0] b);
    logic borrow;
    borrow = (a[6:0] < b[6:0]);
    return (a != b) && !(a[7] ^ b[7] ^ borrow);
  endfunction

  assign flagged     = head_valid & head_marker;
  assign all_flagged = &(flagged | ~active);

  assign same01  = (sequence_of[0] == sequence_of[1]);
  assign same02  = (sequence_of[0] == sequence_of[2]);
  assign same12  = (sequence_of[1] == sequence_of[2]);
  assign newer10 = is_newer(sequence_of[1], sequence_of[0]);
  assign newer20 = is_newer(sequence_of[2], sequence_of[0]);
  assign newer21 = is_newer(sequence_of[2], sequence_of[1]);

  // the newest is found in lane order, a later lane replacing it only when
  // newer, which also settles numbers 128 apart
  assign newest[2] = cfg_three_lanes & (newer10 ? newer21 : newer20);
  assign newest[1] = newer10 & ~newest[2];
  assign newest[0] = ~newer10 & ~newest[2];

  assign older[0] = (newest[1] & ~same01) | (newest[2] & ~same02);
  assign older[1] = (newest[0] & ~same01) | (newest[2] & ~same12);
  assign older[2] = (newest[0] & ~same02) | (newest[1] & ~same12);

  assign align   = searching & all_flagged & same01 & (~cfg_three_lanes | same02);
  assign discard = {3{searching}} & active & head_valid
                 & (~head_marker | ({3{all_flagged}} & older));

  // marker checks on the lanes of the next take
  logic [2:0]  marker_due;
  logic [10:0] marker_remaining [3];
  logic [7:0]  marker_expected  [3];
  logic [10:0] period_last;
  logic        take_ready;
  logic [2:0]  marker_bad;
  logic [2:0]  marker_fault;

  assign take_ready = &(head_valid | ~take_lanes);

  for (genvar lane = 0; lane < 3; lane++) begin : g_check
    always_comb begin
      if (marker_due[lane]) begin
        marker_bad[lane] = !head_marker[lane] || sequence_of[lane] != marker_expected[lane];
      end else begin
        marker_bad[lane] = head_marker[lane];
      end
    end
  end

  assign marker_fault = {3{releasing & take_ready}} & take_lanes & marker_bad;
  assign take         = releasing & take_ready & ~|marker_fault;
  assign head_pop     = discard | ({3{take}} & take_lanes);

  // while searching, these follow the heads and the configuration, so they
  // hold the values of the alignment cycle without a load on align. A lane
  // gives one block a row, so MARKER_PERIOD blocks lie between its markers.
  always_ff @(posedge clk) begin
    if (searching) begin
      period_last <= {1'b0, cfg_marker_period, 2'b00} + {2'b00, cfg_marker_period, 1'b0} + 11'd5;
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_count
    always_ff @(posedge clk) begin
      if (searching) begin
        marker_due[lane]      <= 1'b1;
        marker_expected[lane] <= sequence_of[0];
      end else if (take && take_lanes[lane]) begin
        if (marker_due[lane]) begin
          marker_due[lane]       <= 1'b0;
          marker_remaining[lane] <= period_last;
          marker_expected[lane]  <= marker_expected[lane] + 8'd1;
        end else begin
          marker_due[lane]       <= (marker_remaining[lane] == 11'd1);
          marker_remaining[lane] <= marker_remaining[lane] - 11'd1;
        end
      end
    end
  end

  // realignment
  logic [2:0] lane_cause;
  logic       realign_cause;

  assign lane_cause    = active & (lock_loss_event | overflow_event | write_marker_fault | marker_fault);
  assign realign_cause = realign_request | (|lane_cause);

  // flush resets high to give the realignment after reset, and a cause
  // ends the aligned state in the cycle it is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush             <= 1'b1;
      aligned           <= 1'b0;
      read_marker_fault <= 3'b000;
    end else begin
      flush             <= realign_cause;
      read_marker_fault <= marker_fault;
      aligned           <= ~flush & ~realign_cause & (aligned | align);
    end
  end

  assign realign_event = flush;

  // skew at alignment
  // the counts follow held_count while searching and so hold those of the
  // alignment cycle. The least count is found a cycle later and the
  // differences a cycle after that, so the skew is loaded three cycles
  // after the alignment decision.
  logic [9:0] held [3];
  logic       held_three_lanes;
  logic       least_load;
  logic       skew_load;
  logic [9:0] least_held;

  always_ff @(posedge clk) begin
    if (searching) begin
      held[0]          <= held_count[9:0];
      held[1]          <= held_count[19:10];
      held[2]          <= held_count[29:20];
      held_three_lanes <= cfg_three_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      least_load <= 1'b0;
      skew_load  <= 1'b0;
    end else begin
      least_load <= align;
      skew_load  <= least_load;
    end
  end

  always_ff @(posedge clk) begin
    if (least_load) begin
      if (held[0] <= held[1] && (!held_three_lanes || held[0] <= held[2])) begin
        least_held <= held[0];
      end else if (!held_three_lanes || held[1] <= held[2]) begin
        least_held <= held[1];
      end else begin
        least_held <= held[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew <= '0;
    end else if (skew_load) begin
      skew[9:0]   <= held[0] - least_held;
      skew[19:10] <= held[1] - least_held;
      skew[29:20] <= held_three_lanes ? held[2] - least_held : 10'd0;
    end
  end

  // one take a cycle while the heads are there, written without
  // implication, which some synthesis front ends reject
  take_when_ready: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(aligned && !flush && cfg_enable && plan_three_lanes == cfg_three_lanes
      && (&(head_valid | ~take_lanes)) && !(|marker_fault)) || take
  );

  take_has_heads: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !take || (aligned && (&(head_valid | ~take_lanes)))
  );

endmodule
