// A reset synchronizer whose second flop gates an output port, in the shape
// of the top's core reset synchronizer and frag_ready, for the check of paths
// through set and clear arcs
module sync (clk, rst_n, ready_in, frag_ready);
  input clk, rst_n, ready_in;
  output frag_ready;
  wire high, stage1_n, stage1, stage2_n, stage2, ready_n, ready;
  TIEHIx1_ASAP7_75t_R tie (.H(high));
  DFFASRHQNx1_ASAP7_75t_R stage1_reg (.CLK(clk), .D(high), .RESETN(rst_n), .SETN(high), .QN(stage1_n));
  INVx1_ASAP7_75t_R stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_R stage2_reg (.CLK(clk), .D(stage1), .RESETN(rst_n), .SETN(high), .QN(stage2_n));
  INVx1_ASAP7_75t_R stage2_inv (.A(stage2_n), .Y(stage2));
  DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(ready_in), .QN(ready_n));
  INVx1_ASAP7_75t_R ready_inv (.A(ready_n), .Y(ready));
  AND2x2_ASAP7_75t_R gate (.A(stage2), .B(ready), .Y(frag_ready));
endmodule
