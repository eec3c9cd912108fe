// a four-stage reset synchronizer whose first plain stage also feeds a scan
// input, behind an inverter that hangs on the second stage's data net
module reset_scan_branch (
  input  wire clk,
  input  wire raw_rst_n,
  input  wire scan_en,
  input  wire d,
  output wire q,
  output wire rst_n
);

  wire high;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire stage2;
  wire stage3_n;
  wire stage3;
  wire stage4_n;
  wire chain;
  wire q_n;

  TIEHIx1_ASAP7_75t_R u_high (.H(high));

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (.CLK(clk), .D(high), .RESETN(raw_rst_n), .SETN(high), .QN(stage1_n));
  INVx1_ASAP7_75t_R u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (.CLK(clk), .D(stage1), .RESETN(raw_rst_n), .SETN(high), .QN(stage2_n));
  INVx1_ASAP7_75t_R u_stage2_inv (.A(stage2_n), .Y(stage2));
  SDFHx1_ASAP7_75t_R u_stage3 (.CLK(clk), .D(stage2), .SE(scan_en), .SI(d), .QN(stage3_n));
  INVx1_ASAP7_75t_R u_stage3_inv (.A(stage3_n), .Y(stage3));
  SDFHx1_ASAP7_75t_R u_stage4 (.CLK(clk), .D(stage3), .SE(scan_en), .SI(d), .QN(stage4_n));
  INVx1_ASAP7_75t_R u_stage4_inv (.A(stage4_n), .Y(rst_n));

  INVx1_ASAP7_75t_R u_chain_inv (.A(stage3), .Y(chain));
  SDFHx1_ASAP7_75t_R u_register (.CLK(clk), .D(d), .SE(scan_en), .SI(chain), .QN(q_n));
  INVx1_ASAP7_75t_R u_register_inv (.A(q_n), .Y(q));

endmodule
