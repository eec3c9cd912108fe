`timescale 1ps / 1ps

module scan_shift;

  import scan_chains_pkg::*;

  localparam int SHIFT_HALF = 5000;
  localparam int EXTRA_BITS = 256;

  // one shift clock drives both domains
  logic shift_clk = 1'b0;

  always #(SHIFT_HALF) shift_clk = ~shift_clk;

  logic       scan_en = 1'b0;
  logic       scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;

  wire  [395:0] row_data;
  wire          row_valid;
  wire          row_cw_start;
  wire  [1:0]   row_lanes;
  wire  [2:0]   st_lane_lock;
  wire          st_aligned;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [7:0]   scan_out;

  lane_aggregator dut (
    .core_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .rx_lane0_data  (64'd0),
    .rx_lane0_valid (1'b0),
    .rx_lane1_data  (64'd0),
    .rx_lane1_valid (1'b0),
    .rx_lane2_data  (64'd0),
    .rx_lane2_valid (1'b0),
    .row_data       (row_data),
    .row_valid      (row_valid),
    .row_cw_start   (row_cw_start),
    .row_lanes      (row_lanes),
    .st_lane_lock   (st_lane_lock),
    .st_aligned     (st_aligned),
    .apb_pclk       (shift_clk),
    .apb_presetn    (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_pstrb      (4'd0),
    .apb_pprot      (3'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // pattern, a 16-bit LFSR per chain
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int longest = 0;
  int total_bits;

  initial begin
    logic [15:0] state [CHAIN_COUNT];
    logic        sent [CHAIN_COUNT][$];
    int          compared [CHAIN_COUNT];
    int          wrong [CHAIN_COUNT];
    int          failed_chains;

    failed_chains = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
      state[chain]    = 16'hace1 + 16'(chain * 4099);
      compared[chain] = 0;
      wrong[chain]    = 0;
    end
    total_bits = longest + EXTRA_BITS;

    // outside scan mode every output is low
    repeat (4) @(negedge shift_clk);
    if (scan_out !== 8'h00) begin
      $error("scan_shift: scan_out is %b with scan_mode low", scan_out);
      failed_chains++;
    end

    scan_mode = 1'b1;
    scan_en   = 1'b1;

    // a bit driven before edge k leaves the chain after edge k + length - 1
    for (int cycle = 0; cycle < total_bits; cycle++) begin
      @(negedge shift_clk);
      foreach (LENGTH[chain]) begin
        int source;
        source = cycle - LENGTH[chain];
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[chain][source] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("scan_shift: chain %0d bit %0d came out as %b, expected %b", chain,
                       source, scan_out[chain], sent[chain][source] ^ INVERTED[chain]);
            end
          end
        end
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
        state[chain]   = lfsr_step(state[chain]);
      end
    end

    foreach (LENGTH[chain]) begin
      $display("scan_shift: chain %0d, %0d flops, %s, %0d bits compared, %0d wrong", chain,
               LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting",
               compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] < EXTRA_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan_shift: %0d chains did not deliver the pattern", failed_chains);
    end else begin
      $display("scan_shift: PASS, every chain delivered its pattern");
    end
    $finish;
  end

endmodule
