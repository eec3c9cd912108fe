module lane_front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic         restart,
  input  logic         rx_valid,
  input  logic [63:0]  rx_data,
  input  logic [6:0]   cfg_lock_good,
  input  logic [5:0]   cfg_lock_bad,
  input  logic [6:0]   cfg_lock_window,
  output logic         block_valid,
  output logic [131:0] block_data,
  output logic         block_bad_header,
  output logic         locked,
  output logic         bad_header_event,
  output logic         lock_loss_event
);

  // a block never starts below this window bit, so the bits under it are not kept
  localparam int WINDOW_LOW = 61;

  // input register
  // the word is taken only with its valid, which at line rate leaves about
  // two cycles in five idle, and never on an inactive lane
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= rx_valid & active & ~restart;
    end
  end

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (rx_valid & active),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= rx_data;
  end

  // window
  logic [255:WINDOW_LOW] window;
  logic                  window_clk;

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (word_valid),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (word_valid) begin
      window <= {word_data, window[255:WINDOW_LOW+64]};
    end
  end

  // a slip at avail 132 leaves avail at -1 (9'h1ff), which drops the first
  // bit of the next word
  logic [8:0] avail;
  logic       block_complete;
  logic       header_counted;

  assign block_complete = (avail[8:7] == 2'b01) && (avail[6:2] != 5'd0);
  assign header_counted = block_complete & active & ~restart;

  // header mux
  // for avail 132 to 195 the start bit depends on avail[5:0] alone, so the
  // header has its own 64:1 mux and the slip loop bypasses the block shifter
  logic [3:0] header_choice [64];
  logic [3:0] header;
  logic       header_good;

  for (genvar position = 0; position < 64; position++) begin : g_header
    localparam int START = (position >= 4) ? 128 - position : 64 - position;

    assign header_choice[position] = window[START+:4];
  end

  assign header      = header_choice[avail[5:0]];
  assign header_good = (header == 4'b0011) || (header == 4'b1100);

  // block shifter, offset is 195 - avail
  logic [5:0]   block_offset;
  logic [131:0] block_shifted;

  assign block_offset  = 6'd3 - avail[5:0];
  assign block_shifted = 132'(window >> block_offset);

  // thresholds minus one
  // registered here to keep the subtractors and the wires from the register
  // block out of the slip loop, so a new LOCK_CFG value acts one cycle later
  logic [6:0] good_limit;
  logic [5:0] bad_limit;
  logic [6:0] window_limit;

  always_ff @(posedge clk) begin
    good_limit   <= cfg_lock_good - 7'd1;
    bad_limit    <= cfg_lock_bad - 6'd1;
    window_limit <= cfg_lock_window - 7'd1;
  end

  // terminal counts
  logic [6:0] good_run;
  logic [5:0] bad_count;
  logic [6:0] header_count;
  logic       run_done;
  logic       bad_done;
  logic       window_done;

  assign run_done    = good_run >= good_limit;
  assign bad_done    = bad_count >= bad_limit;
  assign window_done = header_count >= window_limit;

  // lock and slip
  logic       locked_next;
  logic [6:0] good_run_next;
  logic [5:0] bad_count_next;
  logic [6:0] header_count_next;
  logic       slip;
  logic       lock_drop;
  logic       bad_while_locked;

  always_comb begin
    locked_next       = locked;
    good_run_next     = good_run;
    bad_count_next    = bad_count;
    header_count_next = header_count;
    slip              = 1'b0;
    lock_drop         = 1'b0;
    bad_while_locked  = 1'b0;

    if (header_counted && !locked) begin
      if (!header_good) begin
        good_run_next = '0;
        slip          = 1'b1;
      end else if (run_done) begin
        good_run_next = '0;
        locked_next   = 1'b1;
      end else begin
        good_run_next = good_run + 7'd1;
      end
    end

    if (header_counted && locked) begin
      bad_while_locked = ~header_good;
      if (!header_good && bad_done) begin
        locked_next       = 1'b0;
        lock_drop         = 1'b1;
        bad_count_next    = '0;
        header_count_next = '0;
      end else if (window_done) begin
        bad_count_next    = '0;
        header_count_next = '0;
      end else begin
        bad_count_next    = bad_count + {5'd0, ~header_good};
        header_count_next = header_count + 7'd1;
      end
    end

    if (!active || restart) begin
      locked_next       = 1'b0;
      good_run_next     = '0;
      bad_count_next    = '0;
      header_count_next = '0;
    end
  end

  // next avail
  logic [8:0] avail_grown;
  logic [8:0] avail_kept;
  logic [8:0] avail_slipped;
  logic [8:0] avail_next;

  assign avail_grown   = avail + {2'b00, word_valid, 6'd0};
  assign avail_slipped = avail_grown - 9'd133;

  always_comb begin
    avail_kept = avail_grown;
    if (block_complete) begin
      avail_kept = avail_grown - 9'd132;
    end
    if (!active || restart) begin
      avail_kept = '0;
    end
  end

  assign avail_next = slip ? avail_slipped : avail_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail            <= '0;
      locked           <= 1'b0;
      good_run         <= '0;
      bad_count        <= '0;
      header_count     <= '0;
      bad_header_event <= 1'b0;
      lock_loss_event  <= 1'b0;
    end else begin
      avail            <= avail_next;
      locked           <= locked_next;
      good_run         <= good_run_next;
      bad_count        <= bad_count_next;
      header_count     <= header_count_next;
      bad_header_event <= bad_while_locked;
      lock_loss_event  <= lock_drop;
    end
  end

  // raw block register
  logic         raw_valid;
  logic         raw_pass;
  logic         raw_bad;
  logic [131:0] raw_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_pass  <= 1'b0;
      raw_bad   <= 1'b0;
    end else begin
      raw_valid <= header_counted;
      raw_pass  <= header_counted & locked_next;
      raw_bad   <= header_counted & locked_next & ~header_good;
    end
  end

  // the gate's enable comes from the avail register and the lane controls,
  // outside the slip loop
  logic raw_clk;

  clock_gate u_raw_gate (
    .clk       (clk),
    .enable    (header_counted),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (header_counted) begin
      raw_block <= block_shifted;
    end
  end

  // descrambler
  // scrambled[58 + i] is payload bit i, below it the previous 58 payload bits
  logic [57:0]  history;
  logic [185:0] scrambled;
  logic [127:0] descrambled;

  assign scrambled = {raw_block[131:4], history};

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_descramble
    assign descrambled[bit_index] = scrambled[bit_index+58] ^ scrambled[bit_index+19] ^ scrambled[bit_index];
  end

  logic history_clk;

  clock_gate u_history_gate (
    .clk       (clk),
    .enable    (raw_valid | restart),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n || restart) begin
      history <= '0;
    end else if (raw_valid && active) begin
      history <= raw_block[131:74];
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid      <= 1'b0;
      block_bad_header <= 1'b0;
    end else begin
      block_valid      <= raw_pass & active & ~restart;
      block_bad_header <= raw_bad & active & ~restart;
    end
  end

  logic block_clk;

  clock_gate u_block_gate (
    .clk       (clk),
    .enable    (raw_pass),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (raw_pass) begin
      block_data <= {descrambled, raw_block[3:0]};
    end
  end

  // invariants
  a_avail_range : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (avail <= 9'd195) || (avail == 9'h1ff));

  a_block_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(block_valid && $past(block_valid)));

endmodule
