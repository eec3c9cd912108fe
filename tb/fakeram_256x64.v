// simulation model of the kit macro: one port, and a write replaces the word.
// The read port goes to X in every cycle with ce_in low, as the kit's model
// does, and also in every write cycle, where the kit's model returns the old
// word. The design must never read a macro in a cycle in which it writes it,
// so a stray write on a read is seen as X data rather than passing unnoticed.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 64'bx;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
