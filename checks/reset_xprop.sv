`timescale 1ps / 100fs

module reset_xprop;

  localparam real CORE_HALF = 470.5;
  localparam real APB_HALF = 5000.0;

  // clocks
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // registers and data inputs start unknown, resets are low from the start
  logic         core_rst_n = 1'b0;
  logic [63:0]  rx_lane0_data;
  logic         rx_lane0_valid;
  logic [63:0]  rx_lane1_data;
  logic         rx_lane1_valid;
  logic [63:0]  rx_lane2_data;
  logic         rx_lane2_valid;
  logic         apb_presetn = 1'b0;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;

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
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_lane0_data  (rx_lane0_data),
    .rx_lane0_valid (rx_lane0_valid),
    .rx_lane1_data  (rx_lane1_data),
    .rx_lane1_valid (rx_lane1_valid),
    .rx_lane2_data  (rx_lane2_data),
    .rx_lane2_valid (rx_lane2_valid),
    .row_data       (row_data),
    .row_valid      (row_valid),
    .row_cw_start   (row_cw_start),
    .row_lanes      (row_lanes),
    .st_lane_lock   (st_lane_lock),
    .st_aligned     (st_aligned),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // control outputs, 18 bits
  wire [17:0] control = {row_valid, row_cw_start, row_lanes, st_lane_lock, st_aligned,
                         apb_pready, apb_pslverr, scan_out};

  function automatic string unknown_names(input logic [17:0] value);
    string names [18] = '{"row_valid", "row_cw_start", "row_lanes[1]", "row_lanes[0]",
                          "st_lane_lock[2]", "st_lane_lock[1]", "st_lane_lock[0]", "st_aligned",
                          "apb_pready", "apb_pslverr", "scan_out[7]", "scan_out[6]",
                          "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
                          "scan_out[1]", "scan_out[0]"};
    string found = "";
    for (int index = 0; index < 18; index++) begin
      if ($isunknown(value[17 - index])) begin
        found = {found, " ", names[index]};
      end
    end
    return found;
  endfunction

  // sampling, mid-cycle on both clocks
  bit     checking = 1'b0;
  int     samples = 0;
  int     unknown_samples = 0;
  int     missed_reads = 0;

  task automatic sample(input string clock_name);
    if (!checking) begin
      return;
    end
    samples++;
    if ($isunknown(control)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("reset_xprop: at %0t ps (%s low) unknown:%s", $time, clock_name,
                 unknown_names(control));
      end
    end
  endtask

  always @(negedge core_clk) sample("core_clk");
  always @(negedge apb_pclk) sample("apb_pclk");

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  // one status read once both domains run
  task automatic read_status();
    int waited;
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= 12'h010;
    apb_pstrb   <= 4'h0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 40);
    if (apb_pready !== 1'b1) begin
      $display("reset_xprop: the status read got no apb_pready in 40 cycles");
      missed_reads++;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
  endtask

  initial begin
    // both resets, with the data inputs left unknown
    rx_lane0_valid = 1'b0;
    rx_lane1_valid = 1'b0;
    rx_lane2_valid = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;

    // the synchronizers' plain stages start unknown, so the synchronized
    // resets assert on the second edge and every register has taken its
    // synchronous reset on the third
    apb_cycles(3);
    checking = 1'b1;
    apb_cycles(3);

    core_rst_n = 1'b1;
    apb_cycles(2);
    apb_presetn = 1'b1;
    core_cycles(300);

    read_status();
    core_cycles(100);

    // core reset alone, then APB reset alone
    core_rst_n = 1'b0;
    core_cycles(20);
    core_rst_n = 1'b1;
    core_cycles(100);
    apb_presetn = 1'b0;
    apb_cycles(3);
    apb_presetn = 1'b1;
    apb_cycles(4);
    read_status();
    core_cycles(100);

    if (samples == 0) begin
      $error("reset_xprop: no sample was taken");
    end else if (unknown_samples > 0) begin
      $error("reset_xprop: %0d of %0d samples had an unknown control output", unknown_samples,
             samples);
    end else if (missed_reads > 0) begin
      $error("reset_xprop: %0d status reads did not complete", missed_reads);
    end else begin
      $display("reset_xprop: PASS, %0d samples, no unknown control output", samples);
    end
    $finish;
  end

endmodule
