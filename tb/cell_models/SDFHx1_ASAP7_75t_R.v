// Scan flop model

module SDFHx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  // QN = !(SE ? SI : D), from the Liberty next_state. The kit's model updates
  // QN in the same region as the zero-delay clock buffers, so a flop behind a
  // deeper clock tree can take its neighbour's new value. A nonblocking update
  // lets every clock branch see the edge first.
  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
