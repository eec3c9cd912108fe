module reset_synchronizer (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // stage2 falls at any time, so two plain stages bring the assertion onto the
  // clock. Every synchronous reset and clock gate enable then sees it on the
  // same edge, and its path is timed.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
    stage4 <= stage3;
  end

  // the tester drives the reset directly in scan mode. Written as a product
  // of sums, so that with scan_mode low the raw reset meets a constant 1 and
  // reaches no register
  assign rst_n = (stage4 | scan_mode) & (raw_rst_n | ~scan_mode);

endmodule
