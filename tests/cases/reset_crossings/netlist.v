// netlist.v   Reset synchronizer output: synchronizer, clear and data

module top (clk, rst_n, ready);
  input clk;
  input rst_n;
  output ready;
  wire sync_n;
  wire in_reset;
  wire next;
  wire one;
  DFFR \u_sync.reset_stage2  ( .CLK(clk), .D(one), .RESETN(rst_n), .QN(sync_n) );
  INV \u_inv  ( .A(sync_n), .Y(in_reset) );
  DFFR \u_status_sync.stage1  ( .CLK(clk), .D(in_reset), .RESETN(one), .QN() );
  DFFR \u_logic.cleared  ( .CLK(clk), .D(one), .RESETN(sync_n), .QN() );
  AND2 \u_and  ( .A(in_reset), .B(one), .Y(next) );
  DFFR \u_logic.phase  ( .CLK(clk), .D(next), .RESETN(one), .QN(ready) );
endmodule
