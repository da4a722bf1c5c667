// Fragment depth relations

module aar_insert_relate #(
  parameter ENTRIES = 1
) (
  input  wire [ENTRIES*24-1:0] depths,
  input  wire [23:0]           depth,
  input  wire [23:0]           low,
  input  wire [23:0]           high,
  output reg  [ENTRIES-1:0]    in_range,
  output reg  [ENTRIES-1:0]    deeper,
  output reg  [ENTRIES-1:0]    shallower
);

  integer slot;

  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      in_range[slot]  = (depths[24*slot +: 24] >= low) & (depths[24*slot +: 24] <= high);
      deeper[slot]    = depths[24*slot +: 24] > depth;
      shallower[slot] = depths[24*slot +: 24] < depth;
    end
  end

endmodule
