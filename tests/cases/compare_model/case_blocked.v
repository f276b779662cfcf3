// ---------------------------------------------------------------------------
// case_blocked.v   Reset synchronizer stage with its scan bypass gate
// ---------------------------------------------------------------------------

module case_blocked (clk, rst_n, scan_mode, stage);
  input clk;
  input rst_n;
  input scan_mode;
  output stage;

  wire one;
  wire stage_n;
  wire scan_mode_n;
  wire rst_sync_n;
  wire [7:0] rst_far;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));

  DFFASRHQNx1_ASAP7_75t_R u_stage (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(stage_n));
  INVx1_ASAP7_75t_R u_stage_inv (.A(stage_n), .Y(stage));

  // a long way to the bypass input, so that its path is the port's longest
  BUFx2_ASAP7_75t_R u_far_0 (.A(rst_n), .Y(rst_far[0]));
  BUFx2_ASAP7_75t_R u_far_1 (.A(rst_far[0]), .Y(rst_far[1]));
  BUFx2_ASAP7_75t_R u_far_2 (.A(rst_far[1]), .Y(rst_far[2]));
  BUFx2_ASAP7_75t_R u_far_3 (.A(rst_far[2]), .Y(rst_far[3]));
  BUFx2_ASAP7_75t_R u_far_4 (.A(rst_far[3]), .Y(rst_far[4]));
  BUFx2_ASAP7_75t_R u_far_5 (.A(rst_far[4]), .Y(rst_far[5]));
  BUFx2_ASAP7_75t_R u_far_6 (.A(rst_far[5]), .Y(rst_far[6]));
  BUFx2_ASAP7_75t_R u_far_7 (.A(rst_far[6]), .Y(rst_far[7]));

  INVx1_ASAP7_75t_R u_select_inv (.A(scan_mode), .Y(scan_mode_n));
  AO22x1_ASAP7_75t_R u_bypass_mux (.A1(rst_far[7]), .A2(scan_mode), .B1(stage), .B2(scan_mode_n), .Y(rst_sync_n));
endmodule
