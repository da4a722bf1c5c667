// Fragment insert pipeline

module aar_insert_unit #(
  parameter ENTRIES = 4
) (
  input  wire                  clk,
  input  wire                  rst_n,
  input  wire                  epoch,
  input  wire [15:0]           tolerance,

  input  wire                  issue_valid,
  input  wire                  issue_tile_end,
  input  wire [7:0]            issue_pixel,
  input  wire [23:0]           issue_depth,
  input  wire [5:0]            issue_coverage,
  input  wire [29:0]           issue_color,

  output wire                  rd_en,
  output wire [7:0]            rd_pixel,
  input  wire [ENTRIES*64-1:0] rd_data,

  output wire [ENTRIES-1:0]    wr_en,
  output wire [7:0]            wr_pixel,
  output wire [ENTRIES*64-1:0] wr_data,

  output wire                  drained,
  output wire                  busy
);

  localparam PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Index of slot pair (first, second), first below second
  function integer pair_index;
    input integer first;
    input integer second;
    begin
      pair_index = first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
    end
  endfunction

  reg                   capture_fragment;
  reg                   capture_tile_end;
  reg  [7:0]            capture_pixel;
  reg  [23:0]           capture_depth;
  reg  [5:0]            capture_coverage;
  reg  [29:0]           capture_color;
  reg  [23:0]           capture_low;
  reg  [23:0]           capture_high;
  reg                   capture_near1;
  reg                   capture_near2;
  reg                   capture_near3;

  reg                   decide_fragment;
  reg                   decide_tile_end;
  reg  [7:0]            decide_pixel;
  reg  [23:0]           decide_depth;
  reg  [5:0]            decide_coverage;
  reg  [29:0]           decide_color;
  reg                   decide_near1;
  reg  [23:0]           decide_low;
  reg  [23:0]           decide_high;
  reg  [ENTRIES*64-1:0] decide_entries;

  reg                   write_fragment;
  reg                   write_tile_end;
  reg  [7:0]            write_pixel;
  reg  [ENTRIES-1:0]    write_slots;
  reg  [ENTRIES*64-1:0] write_entries;
  reg  [ENTRIES-1:0]    looped_held;
  reg  [ENTRIES-1:0]    looped_match;
  reg  [ENTRIES-1:0]    looped_weaker;
  reg  [PAIRS-1:0]      looped_less;
  reg  [ENTRIES-1:0]    looped_deeper;
  reg  [ENTRIES-1:0]    looped_shallower;
  reg  [PAIRS-1:0]      looped_order;

  reg  [ENTRIES*64-1:0] written_entries;

  integer slot;
  integer other;

  // Issue stage
  wire        issue_fragment = issue_valid & ~issue_tile_end;
  wire [24:0] issue_low_raw  = {1'b0, issue_depth} - {9'd0, tolerance};
  wire [24:0] issue_high_raw = {1'b0, issue_depth} + {9'd0, tolerance};
  wire [23:0] issue_low      = issue_low_raw[24] ? 24'd0 : issue_low_raw[23:0];
  wire [23:0] issue_high     = issue_high_raw[24] ? 24'hffffff : issue_high_raw[23:0];

  assign rd_en    = issue_fragment;
  assign rd_pixel = issue_pixel;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture_fragment <= 1'b0;
      capture_tile_end <= 1'b0;
    end else begin
      capture_fragment <= issue_fragment;
      capture_tile_end <= issue_valid & issue_tile_end;
    end
  end

  always @(posedge clk) begin
    if (issue_fragment) begin
      capture_pixel    <= issue_pixel;
      capture_depth    <= issue_depth;
      capture_coverage <= issue_coverage;
      capture_color    <= issue_color;
      capture_low      <= issue_low;
      capture_high     <= issue_high;
      capture_near1    <= capture_fragment & (capture_pixel == issue_pixel);
      capture_near2    <= decide_fragment & (decide_pixel == issue_pixel);
      capture_near3    <= write_fragment & (write_pixel == issue_pixel);
    end
  end

  // Capture stage. The read misses the writes of the fragments two and
  // three cycles ahead, so take their entries instead, youngest first.
  wire [ENTRIES*64-1:0] captured_entries = capture_near2 ? write_entries :
                                           capture_near3 ? written_entries :
                                           rd_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      decide_fragment <= 1'b0;
      decide_tile_end <= 1'b0;
    end else begin
      decide_fragment <= capture_fragment;
      decide_tile_end <= capture_tile_end;
    end
  end

  always @(posedge clk) begin
    if (capture_fragment) begin
      decide_pixel       <= capture_pixel;
      decide_depth       <= capture_depth;
      decide_coverage    <= capture_coverage;
      decide_color       <= capture_color;
      decide_near1       <= capture_near1;
      decide_low         <= capture_low;
      decide_high        <= capture_high;
      decide_entries     <= captured_entries;
    end
  end

  // Decide stage, captured compares
  reg  [ENTRIES*24-1:0] captured_depths;
  reg  [PAIRS-1:0]      captured_order;
  wire [ENTRIES-1:0]    captured_in_range;
  wire [ENTRIES-1:0]    captured_deeper;
  wire [ENTRIES-1:0]    captured_shallower;
  wire [ENTRIES-1:0]    captured_held;
  wire [ENTRIES-1:0]    captured_match;
  wire [ENTRIES-1:0]    captured_weaker;
  wire [PAIRS-1:0]      captured_less;

  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      captured_depths[24*slot +: 24] = decide_entries[64*slot+40 +: 24];
      for (other = slot + 1; other < ENTRIES; other = other + 1) begin
        captured_order[pair_index(slot, other)] = decide_entries[64*slot+40 +: 24] > decide_entries[64*other+40 +: 24];
      end
    end
  end

  aar_insert_relate #(
    .ENTRIES (ENTRIES)
  ) u_captured_relate (
    .depths    (captured_depths),
    .depth     (decide_depth),
    .low       (decide_low),
    .high      (decide_high),
    .in_range  (captured_in_range),
    .deeper    (captured_deeper),
    .shallower (captured_shallower)
  );

  aar_insert_strength #(
    .ENTRIES (ENTRIES)
  ) u_captured_strength (
    .entries  (decide_entries),
    .epoch    (epoch),
    .coverage (decide_coverage),
    .in_range (captured_in_range),
    .deeper   (captured_deeper),
    .order    (captured_order),
    .held     (captured_held),
    .match    (captured_match),
    .weaker   (captured_weaker),
    .less     (captured_less)
  );

  // Select looped or captured compares
  wire [ENTRIES*64-1:0] current   = decide_near1 ? write_entries : decide_entries;
  wire [ENTRIES-1:0]    held      = decide_near1 ? looped_held : captured_held;
  wire [ENTRIES-1:0]    match     = decide_near1 ? looped_match : captured_match;
  wire [ENTRIES-1:0]    weaker    = decide_near1 ? looped_weaker : captured_weaker;
  wire [PAIRS-1:0]      less      = decide_near1 ? looped_less : captured_less;
  wire [ENTRIES-1:0]    deeper    = decide_near1 ? looped_deeper : captured_deeper;
  wire [ENTRIES-1:0]    shallower = decide_near1 ? looped_shallower : captured_shallower;
  wire [PAIRS-1:0]      order     = decide_near1 ? looped_order : captured_order;

  // Find the weakest slot, the highest of equals
  reg  [ENTRIES-1:0]    weakest;

  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      weakest[slot] = 1'b1;
      for (other = 0; other < ENTRIES; other = other + 1) begin
        if (other < slot) begin
          weakest[slot] = weakest[slot] & ~less[pair_index(other, slot)];
        end else if (other > slot) begin
          weakest[slot] = weakest[slot] & less[pair_index(slot, other)];
        end
      end
    end
  end

  // Choose merge, insert, evict or drop
  wire live      = decide_coverage != 6'd0;
  wire any_match = |match;
  wire any_free  = ~&held;

  reg  [ENTRIES-1:0]    lowest_match;
  reg  [ENTRIES-1:0]    lowest_free;
  reg  [ENTRIES-1:0]    merge_slots;
  reg  [ENTRIES-1:0]    replace_slots;
  reg                   match_below;
  reg                   held_below;

  always @* begin
    match_below = 1'b0;
    held_below  = 1'b1;
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      lowest_match[slot] = match[slot] & ~match_below;
      lowest_free[slot]  = ~held[slot] & held_below;
      match_below        = match_below | match[slot];
      held_below         = held_below & held[slot];
    end
    merge_slots   = {ENTRIES{live}} & lowest_match;
    replace_slots = {ENTRIES{live & ~any_match}} & (any_free ? lowest_free : weakest & weaker);
  end

  // Compare the next fragment with every entry this result can hold, so a
  // fragment one cycle behind on the same pixel needs only a select.
  wire [ENTRIES-1:0]   captured_kept_in_range;
  wire [ENTRIES-1:0]   captured_kept_deeper;
  wire [ENTRIES-1:0]   captured_kept_shallower;
  wire [ENTRIES-1:0]   captured_kept_weaker;
  wire [ENTRIES-1:0]   captured_merged_weaker;
  wire [PAIRS-1:0]     captured_fragment_less;
  wire [PAIRS-1:0]     captured_merged_less;
  wire [PAIRS-1:0]     captured_merged_more;
  wire [ENTRIES*6-1:0] captured_merged_coverage;
  wire [ENTRIES-1:0]   captured_take_color;
  wire [ENTRIES-1:0]   looped_kept_in_range;
  wire [ENTRIES-1:0]   looped_kept_deeper;
  wire [ENTRIES-1:0]   looped_kept_shallower;
  wire [ENTRIES-1:0]   looped_kept_weaker;
  wire [ENTRIES-1:0]   looped_merged_weaker;
  wire [PAIRS-1:0]     looped_fragment_less;
  wire [PAIRS-1:0]     looped_merged_less;
  wire [PAIRS-1:0]     looped_merged_more;
  wire [ENTRIES*6-1:0] looped_merged_coverage;
  wire [ENTRIES-1:0]   looped_take_color;
  wire                 fragment_in_range;
  wire                 fragment_deeper;
  wire                 fragment_shallower;

  aar_insert_lookahead #(
    .ENTRIES (ENTRIES)
  ) u_captured_lookahead (
    .entries         (decide_entries),
    .coverage        (decide_coverage),
    .shallower       (captured_shallower),
    .order           (captured_order),
    .next_depth      (capture_depth),
    .next_coverage   (capture_coverage),
    .next_low        (capture_low),
    .next_high       (capture_high),
    .kept_in_range   (captured_kept_in_range),
    .kept_deeper     (captured_kept_deeper),
    .kept_shallower  (captured_kept_shallower),
    .kept_weaker     (captured_kept_weaker),
    .merged_weaker   (captured_merged_weaker),
    .fragment_less   (captured_fragment_less),
    .merged_less     (captured_merged_less),
    .merged_more     (captured_merged_more),
    .merged_coverage (captured_merged_coverage),
    .take_color      (captured_take_color)
  );

  aar_insert_lookahead #(
    .ENTRIES (ENTRIES)
  ) u_looped_lookahead (
    .entries         (write_entries),
    .coverage        (decide_coverage),
    .shallower       (looped_shallower),
    .order           (looped_order),
    .next_depth      (capture_depth),
    .next_coverage   (capture_coverage),
    .next_low        (capture_low),
    .next_high       (capture_high),
    .kept_in_range   (looped_kept_in_range),
    .kept_deeper     (looped_kept_deeper),
    .kept_shallower  (looped_kept_shallower),
    .kept_weaker     (looped_kept_weaker),
    .merged_weaker   (looped_merged_weaker),
    .fragment_less   (looped_fragment_less),
    .merged_less     (looped_merged_less),
    .merged_more     (looped_merged_more),
    .merged_coverage (looped_merged_coverage),
    .take_color      (looped_take_color)
  );

  aar_insert_relate #(
    .ENTRIES (1)
  ) u_fragment_relate (
    .depths    (decide_depth),
    .depth     (capture_depth),
    .low       (capture_low),
    .high      (capture_high),
    .in_range  (fragment_in_range),
    .deeper    (fragment_deeper),
    .shallower (fragment_shallower)
  );

  wire fragment_weaker = (decide_coverage < capture_coverage) |
                         ((decide_coverage == capture_coverage) & fragment_deeper);

  wire [ENTRIES-1:0]   kept_in_range   = decide_near1 ? looped_kept_in_range : captured_kept_in_range;
  wire [ENTRIES-1:0]   kept_deeper     = decide_near1 ? looped_kept_deeper : captured_kept_deeper;
  wire [ENTRIES-1:0]   kept_shallower  = decide_near1 ? looped_kept_shallower : captured_kept_shallower;
  wire [ENTRIES-1:0]   kept_weaker     = decide_near1 ? looped_kept_weaker : captured_kept_weaker;
  wire [ENTRIES-1:0]   merged_weaker   = decide_near1 ? looped_merged_weaker : captured_merged_weaker;
  wire [PAIRS-1:0]     fragment_less   = decide_near1 ? looped_fragment_less : captured_fragment_less;
  wire [PAIRS-1:0]     merged_less     = decide_near1 ? looped_merged_less : captured_merged_less;
  wire [PAIRS-1:0]     merged_more     = decide_near1 ? looped_merged_more : captured_merged_more;
  wire [ENTRIES*6-1:0] merged_coverage = decide_near1 ? looped_merged_coverage : captured_merged_coverage;
  wire [ENTRIES-1:0]   take_color      = decide_near1 ? looped_take_color : captured_take_color;

  // Build the new entries
  reg  [ENTRIES*64-1:0] new_entries;

  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      if (replace_slots[slot]) begin
        new_entries[64*slot +: 64] = {decide_depth, decide_coverage, decide_color, 1'b1, epoch, 2'b00};
      end else if (merge_slots[slot]) begin
        new_entries[64*slot +: 64] = {current[64*slot+40 +: 24],
                                      merged_coverage[6*slot +: 6],
                                      take_color[slot] ? decide_color : current[64*slot+4 +: 30],
                                      1'b1,
                                      epoch,
                                      2'b00};
      end else begin
        new_entries[64*slot +: 64] = current[64*slot +: 64];
      end
    end
  end

  // Pick the next compares by the slot that changes
  reg  [ENTRIES-1:0] next_held;
  reg  [ENTRIES-1:0] next_match;
  reg  [ENTRIES-1:0] next_weaker;
  reg  [ENTRIES-1:0] next_deeper;
  reg  [ENTRIES-1:0] next_shallower;
  reg  [PAIRS-1:0]   next_less;
  reg  [PAIRS-1:0]   next_order;

  always @* begin
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      next_held[slot]      = held[slot] | replace_slots[slot];
      next_match[slot]     = replace_slots[slot] ? fragment_in_range : held[slot] & kept_in_range[slot];
      next_weaker[slot]    = replace_slots[slot] ? fragment_weaker :
                             merge_slots[slot]   ? merged_weaker[slot] :
                                                   kept_weaker[slot];
      next_deeper[slot]    = replace_slots[slot] ? fragment_deeper : kept_deeper[slot];
      next_shallower[slot] = replace_slots[slot] ? fragment_shallower : kept_shallower[slot];
      for (other = slot + 1; other < ENTRIES; other = other + 1) begin
        if (replace_slots[slot]) begin
          next_less[pair_index(slot, other)]  = fragment_less[pair_index(slot, other)];
          next_order[pair_index(slot, other)] = shallower[other];
        end else if (replace_slots[other]) begin
          next_less[pair_index(slot, other)]  = weaker[slot];
          next_order[pair_index(slot, other)] = deeper[slot];
        end else if (merge_slots[slot]) begin
          next_less[pair_index(slot, other)]  = merged_less[pair_index(slot, other)];
          next_order[pair_index(slot, other)] = order[pair_index(slot, other)];
        end else if (merge_slots[other]) begin
          next_less[pair_index(slot, other)]  = merged_more[pair_index(slot, other)];
          next_order[pair_index(slot, other)] = order[pair_index(slot, other)];
        end else begin
          next_less[pair_index(slot, other)]  = less[pair_index(slot, other)];
          next_order[pair_index(slot, other)] = order[pair_index(slot, other)];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_fragment <= 1'b0;
      write_tile_end <= 1'b0;
      write_slots    <= {ENTRIES{1'b0}};
    end else begin
      write_fragment <= decide_fragment;
      write_tile_end <= decide_tile_end;
      write_slots    <= {ENTRIES{decide_fragment}} & (merge_slots | replace_slots);
    end
  end

  always @(posedge clk) begin
    if (decide_fragment) begin
      write_pixel      <= decide_pixel;
      write_entries    <= new_entries;
      looped_held      <= next_held;
      looped_match     <= next_match;
      looped_weaker    <= next_weaker;
      looped_less      <= next_less;
      looped_deeper    <= next_deeper;
      looped_shallower <= next_shallower;
      looped_order     <= next_order;
    end
  end

  // Keep written entries one more cycle
  always @(posedge clk) begin
    if (write_fragment) begin
      written_entries <= write_entries;
    end
  end

  assign wr_en    = write_slots;
  assign wr_pixel = write_pixel;
  assign wr_data  = write_entries;
  assign drained  = write_tile_end;
  assign busy     = capture_fragment | capture_tile_end | decide_fragment | decide_tile_end | write_fragment | write_tile_end;

endmodule
