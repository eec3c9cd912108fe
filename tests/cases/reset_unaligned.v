// a reset synchronizer whose asynchronously cleared output drives a
// synchronous reset and a clock gate enable directly
module reset_unaligned (
  input  wire clk,
  input  wire raw_rst_n,
  input  wire enable,
  input  wire d,
  output wire q,
  output wire held
);

  wire high;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire rst_n;
  wire next_q;
  wire q_n;
  wire gate_enable;
  wire gated_clk;
  wire held_n;

  TIEHIx1_ASAP7_75t_R u_high (.H(high));

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(high), .RESETN(raw_rst_n), .SETN(high), .QN(stage1_n));
  INVx1_ASAP7_75t_R u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1), .RESETN(raw_rst_n), .SETN(high), .QN(stage2_n));
  INVx1_ASAP7_75t_R u_stage2_inv (.A(stage2_n), .Y(rst_n));

  AND2x2_ASAP7_75t_R u_reset_and (.A(d), .B(rst_n), .Y(next_q));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(clk), .D(next_q), .QN(q_n));
  INVx1_ASAP7_75t_R u_register_inv (.A(q_n), .Y(q));

  OR2x2_ASAP7_75t_R u_gate_or (.A(enable), .B(stage2_n), .Y(gate_enable));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(gate_enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_held (.CLK(gated_clk), .D(d), .QN(held_n));
  INVx1_ASAP7_75t_R u_held_inv (.A(held_n), .Y(held));

endmodule
