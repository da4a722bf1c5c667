// Color channel weighting

module aar_resolve_weigh (
  input  wire [5:0]  weight,
  input  wire [9:0]  color,
  output wire [14:0] product
);

  // Share one row between bits 4 and 5, which a weight of at most 32 never
  // sets together
  wire [14:0] row0  = {5'd0, color} & {15{weight[0]}};
  wire [14:0] row1  = {4'd0, color, 1'd0} & {15{weight[1]}};
  wire [14:0] row2  = {3'd0, color, 2'd0} & {15{weight[2]}};
  wire [14:0] row3  = {2'd0, color, 3'd0} & {15{weight[3]}};
  wire [14:0] row45 = ({1'd0, color, 4'd0} & {15{weight[4]}}) | ({color, 5'd0} & {15{weight[5]}});

  assign product = row0 + row1 + row2 + row3 + row45;

endmodule
