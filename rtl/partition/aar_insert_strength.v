// Entry strength against a fragment

module aar_insert_strength #(
  parameter ENTRIES = 4
) (
  input  wire [ENTRIES*64-1:0]            entries,
  input  wire                             epoch,
  input  wire [5:0]                       coverage,
  input  wire [ENTRIES-1:0]               in_range,
  input  wire [ENTRIES-1:0]               deeper,
  input  wire [ENTRIES*(ENTRIES-1)/2-1:0] order,
  output reg  [ENTRIES-1:0]               held,
  output reg  [ENTRIES-1:0]               match,
  output reg  [ENTRIES-1:0]               weaker,
  output reg  [ENTRIES*(ENTRIES-1)/2-1:0] less
);

  integer slot;
  integer other;

  // Index of slot pair (first, second), first below second
  function integer pair_index;
    input integer first;
    input integer second;
    begin
      pair_index = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
    end
  endfunction

  // Compare coverage, break ties on depth
  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      held[slot]   = entries[64*slot+3] & (entries[64*slot+2] == epoch);
      match[slot]  = held[slot] & in_range[slot];
      weaker[slot] = (entries[64*slot+34 +: 6] < coverage) |
                     ((entries[64*slot+34 +: 6] == coverage) & deeper[slot]);
      for (other = slot + 1; other < ENTRIES; other = other + 1) begin
        less[pair_index(slot, other)] = (entries[64*slot+34 +: 6] < entries[64*other+34 +: 6]) |
                                        ((entries[64*slot+34 +: 6] == entries[64*other+34 +: 6]) & order[pair_index(slot, other)]);
      end
    end
  end

endmodule
