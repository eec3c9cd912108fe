module reset_synchronizer (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // the tester drives the reset directly in scan mode. Written as an OR
  // rather than a mux, because a low raw reset already clears stage2 and the
  // mux's redundant term lets the raw reset reach registers in functional mode
  assign rst_n = stage2 | (scan_mode & raw_rst_n);

endmodule
