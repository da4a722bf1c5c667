// Next fragment against candidate entries

module aar_insert_lookahead #(
  parameter ENTRIES = 4
) (
  input  wire [ENTRIES*64-1:0]            entries,
  input  wire [5:0]                       coverage,
  input  wire [ENTRIES-1:0]               shallower,
  input  wire [ENTRIES*(ENTRIES-1)/2-1:0] order,
  input  wire [23:0]                      next_depth,
  input  wire [5:0]                       next_coverage,
  input  wire [23:0]                      next_low,
  input  wire [23:0]                      next_high,
  output wire [ENTRIES-1:0]               kept_in_range,
  output wire [ENTRIES-1:0]               kept_deeper,
  output wire [ENTRIES-1:0]               kept_shallower,
  output reg  [ENTRIES-1:0]               kept_weaker,
  output reg  [ENTRIES-1:0]               merged_weaker,
  output reg  [ENTRIES*(ENTRIES-1)/2-1:0] fragment_less,
  output reg  [ENTRIES*(ENTRIES-1)/2-1:0] merged_less,
  output reg  [ENTRIES*(ENTRIES-1)/2-1:0] merged_more,
  output reg  [ENTRIES*6-1:0]             merged_coverage,
  output reg  [ENTRIES-1:0]               take_color
);

  reg [ENTRIES*24-1:0] depths;
  reg [6:0]            sum;
  integer              slot;
  integer              other;

  // Index of slot pair (first, second), first below second
  function integer pair_index;
    input integer first;
    input integer second;
    begin
      pair_index = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
    end
  endfunction

  // Merge the fragment into every slot
  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      depths[24*slot +: 24] = entries[64*slot+40 +: 24];
      sum = {1'b0, entries[64*slot+34 +: 6]} + {1'b0, coverage};
      merged_coverage[6*slot +: 6] = (sum > 7'd32) ? 6'd32 : sum[5:0];
      take_color[slot] = coverage > entries[64*slot+34 +: 6];
    end
  end

  aar_insert_relate #(
    .ENTRIES (ENTRIES)
  ) u_relate (
    .depths    (depths),
    .depth     (next_depth),
    .low       (next_low),
    .high      (next_high),
    .in_range  (kept_in_range),
    .deeper    (kept_deeper),
    .shallower (kept_shallower)
  );

  // Order kept, merged and inserted entries
  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      kept_weaker[slot]   = (entries[64*slot+34 +: 6] < next_coverage) |
                            ((entries[64*slot+34 +: 6] == next_coverage) & kept_deeper[slot]);
      merged_weaker[slot] = (merged_coverage[6*slot +: 6] < next_coverage) |
                            ((merged_coverage[6*slot +: 6] == next_coverage) & kept_deeper[slot]);
      for (other = slot + 1; other < ENTRIES; other = other + 1) begin
        fragment_less[pair_index(slot, other)] = (coverage < entries[64*other+34 +: 6]) |
                                                 ((coverage == entries[64*other+34 +: 6]) & shallower[other]);
        merged_less[pair_index(slot, other)]   = (merged_coverage[6*slot +: 6] < entries[64*other+34 +: 6]) |
                                                 ((merged_coverage[6*slot +: 6] == entries[64*other+34 +: 6]) & order[pair_index(slot, other)]);
        merged_more[pair_index(slot, other)]   = (entries[64*slot+34 +: 6] < merged_coverage[6*other +: 6]) |
                                                 ((entries[64*slot+34 +: 6] == merged_coverage[6*other +: 6]) & order[pair_index(slot, other)]);
      end
    end
  end

endmodule
