// Flop model with asynchronous reset and set

module DFFASRHQNx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  // QN = !D at the clock, 1 while RESETN is low and 0 while SETN is low.
  // SETN wins when both are low, as the Liberty clear_preset_var1 says.
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
  end

endmodule
