// Tile resolver reference model

package aar_model_pkg;

  localparam int ENTRIES = 4;
  localparam int PIXELS = 1024;
  localparam int TILE_WORDS = 256;
  localparam int DEPTH_LIMIT = 16777215;
  localparam int FULL_COVERAGE = 32;

  localparam int KIND_EMPTY = 0;
  localparam int KIND_FRAGMENT = 1;
  localparam int KIND_TILE_END = 2;
  localparam int KIND_RESERVED = 3;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_MERGE = 1;
  localparam int OUTCOME_INSERT = 2;
  localparam int OUTCOME_EVICT = 3;
  localparam int OUTCOME_DROP = 4;
  localparam int OUTCOMES = 5;

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUTCOME_MERGE: return "merge";
      OUTCOME_INSERT: return "insert";
      OUTCOME_EVICT: return "evict";
      OUTCOME_DROP: return "drop";
      default: return "none";
    endcase
  endfunction

  function automatic string outcome_letter(int outcome);
    case (outcome)
      OUTCOME_MERGE: return "m";
      OUTCOME_INSERT: return "i";
      OUTCOME_EVICT: return "e";
      OUTCOME_DROP: return "d";
      default: return "n";
    endcase
  endfunction

  // Lane encoding
  function automatic logic [127:0] fragment_lane(int x, int y, int depth, int coverage, int color);
    logic [127:0] lane;
    lane = '0;
    lane[1:0] = 2'(KIND_FRAGMENT);
    lane[6:2] = x[4:0];
    lane[11:7] = y[4:0];
    lane[35:12] = depth[23:0];
    lane[41:36] = coverage[5:0];
    lane[71:42] = color[29:0];
    return lane;
  endfunction

  function automatic logic [511:0] tile_end_beat();
    logic [511:0] beat;
    beat = '0;
    beat[1:0] = 2'(KIND_TILE_END);
    return beat;
  endfunction

  // Ownership: partition {y[0], x[0]}, local index {y[4:1], x[4:1]}
  function automatic int pixel_owner(int x, int y);
    return (y & 1) * 2 + (x & 1);
  endfunction

  function automatic int pixel_local(int x, int y);
    return (y >> 1) * 16 + (x >> 1);
  endfunction

  function automatic int pixel_index(int x, int y);
    return pixel_owner(x, y) * 256 + pixel_local(x, y);
  endfunction

  // Helper lane: coverage 33 to 63, taken as 0
  function automatic bit is_helper_coverage(int coverage);
    return coverage > FULL_COVERAGE;
  endfunction

  function automatic int lane_kind(logic [127:0] lane);
    return int'(lane[1:0]);
  endfunction

  function automatic int lane_pixel(logic [127:0] lane);
    return pixel_index(int'(lane[6:2]), int'(lane[11:7]));
  endfunction

  // Crossbar split: each cycle takes the lowest remaining lane of every owner
  function automatic int split_cycles(logic [511:0] beat);
    int count [4];
    int most;
    int owner;
    for (int owner_index = 0; owner_index < 4; owner_index++)
      count[owner_index] = 0;
    most = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_kind(beat[128 * lane +: 128]) == KIND_FRAGMENT) begin
        owner = lane_pixel(beat[128 * lane +: 128]) / 256;
        count[owner]++;
        if (count[owner] > most)
          most = count[owner];
      end
    end
    return (most == 0) ? 1 : most;
  endfunction

  // Random numbers
  class random_source;
    longint unsigned state = 64'h9E3779B97F4A7C15;

    function void seed(longint unsigned value);
      state = value ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(word());
    endfunction

    function longint unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(word() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function int color();
      return range(0, 32'h3FFFFFFF);
    endfunction
  endclass

  // Beat builders
  class stimulus_source;
    random_source numbers;
    int coverage_low = 0;
    int coverage_high = 40;

    function new(random_source source);
      numbers = source;
    endfunction

    // Whole quad, one lane per owner in random order
    function logic [511:0] quad_beat(int quad, int depth_low, int depth_high);
      logic [511:0] beat;
      int order [4];
      int swap;
      int pick;
      int owner;
      for (int index = 0; index < 4; index++)
        order[index] = index;
      for (int index = 3; index > 0; index--) begin
        pick = numbers.range(0, index);
        swap = order[index];
        order[index] = order[pick];
        order[pick] = swap;
      end
      for (int lane = 0; lane < 4; lane++) begin
        owner = order[lane];
        beat[128 * lane +: 128] = fragment_lane(2 * (quad % 16) + (owner & 1), 2 * (quad / 16) + (owner >> 1),
                                                numbers.range(depth_low, depth_high),
                                                numbers.range(coverage_low, coverage_high), numbers.color());
      end
      return beat;
    endfunction

    // Random lane owners from a pixel pool
    function logic [511:0] pool_beat(int pool [], int depth_base);
      logic [511:0] beat;
      int pixel;
      int kind;
      beat = '0;
      for (int lane = 0; lane < 4; lane++) begin
        pixel = pool[numbers.range(0, pool.size() - 1)];
        kind = numbers.range(0, 99);
        if (kind < 84) begin
          beat[128 * lane +: 128] = fragment_lane(pixel % 32, pixel / 32, depth_base + numbers.range(0, 400),
                                                  numbers.range(0, 63), numbers.color());
        end else begin
          // Empty and reserved lanes carry junk fields
          beat[128 * lane +: 72] = 72'({numbers.word(), numbers.word()});
          beat[128 * lane +: 2] = (kind < 94) ? 2'(KIND_EMPTY) : 2'(KIND_RESERVED);
        end
      end
      return beat;
    endfunction
  endclass

  // Entry store and its rules
  class tile_model;
    bit valid    [PIXELS][ENTRIES];
    int depth    [PIXELS][ENTRIES];
    int coverage [PIXELS][ENTRIES];
    int color    [PIXELS][ENTRIES];

    function void clear();
      for (int pixel = 0; pixel < PIXELS; pixel++)
        for (int slot = 0; slot < ENTRIES; slot++)
          valid[pixel][slot] = 1'b0;
    endfunction

    function bit stronger(int pixel, int first, int second);
      if (coverage[pixel][first] != coverage[pixel][second])
        return coverage[pixel][first] > coverage[pixel][second];
      return depth[pixel][first] < depth[pixel][second];
    endfunction

    // Insert rules
    function int insert(int pixel, int fragment_depth, int fragment_coverage, int fragment_color, int tolerance);
      int low;
      int high;
      int weakest;
      if (is_helper_coverage(fragment_coverage) || fragment_coverage == 0)
        return OUTCOME_NONE;
      low = fragment_depth - tolerance;
      if (low < 0)
        low = 0;
      high = fragment_depth + tolerance;
      if (high > DEPTH_LIMIT)
        high = DEPTH_LIMIT;

      // Match, lowest slot first
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (valid[pixel][slot] && depth[pixel][slot] >= low && depth[pixel][slot] <= high) begin
          if (fragment_coverage > coverage[pixel][slot])
            color[pixel][slot] = fragment_color;
          coverage[pixel][slot] = coverage[pixel][slot] + fragment_coverage;
          if (coverage[pixel][slot] > FULL_COVERAGE)
            coverage[pixel][slot] = FULL_COVERAGE;
          return OUTCOME_MERGE;
        end
      end

      // Lowest free slot
      for (int slot = 0; slot < ENTRIES; slot++) begin
        if (!valid[pixel][slot]) begin
          valid[pixel][slot] = 1'b1;
          depth[pixel][slot] = fragment_depth;
          coverage[pixel][slot] = fragment_coverage;
          color[pixel][slot] = fragment_color;
          return OUTCOME_INSERT;
        end
      end

      // Weakest entry, highest slot among equals
      weakest = 0;
      for (int slot = 1; slot < ENTRIES; slot++)
        if (!stronger(pixel, slot, weakest))
          weakest = slot;
      if (fragment_coverage > coverage[pixel][weakest]
          || (fragment_coverage == coverage[pixel][weakest] && fragment_depth < depth[pixel][weakest])) begin
        depth[pixel][weakest] = fragment_depth;
        coverage[pixel][weakest] = fragment_coverage;
        color[pixel][weakest] = fragment_color;
        return OUTCOME_EVICT;
      end
      return OUTCOME_DROP;
    endfunction

    // Resolve arithmetic
    function int resolve(int pixel, int clear_color);
      int order [ENTRIES];
      int count;
      int position;
      int remaining;
      int weight;
      int red;
      int green;
      int blue;
      int slot;

      // Sort by depth, lower slot first
      count = 0;
      for (int candidate = 0; candidate < ENTRIES; candidate++) begin
        if (valid[pixel][candidate]) begin
          position = count;
          while (position > 0 && depth[pixel][order[position - 1]] > depth[pixel][candidate]) begin
            order[position] = order[position - 1];
            position--;
          end
          order[position] = candidate;
          count++;
        end
      end

      // Blend front to back
      remaining = FULL_COVERAGE;
      red = 0;
      green = 0;
      blue = 0;
      for (int rank = 0; rank < count; rank++) begin
        slot = order[rank];
        weight = (coverage[pixel][slot] < remaining) ? coverage[pixel][slot] : remaining;
        remaining = remaining - weight;
        red = red + weight * ((color[pixel][slot] >> 20) & 1023);
        green = green + weight * ((color[pixel][slot] >> 10) & 1023);
        blue = blue + weight * (color[pixel][slot] & 1023);
      end
      red = red + remaining * ((clear_color >> 20) & 1023);
      green = green + remaining * ((clear_color >> 10) & 1023);
      blue = blue + remaining * (clear_color & 1023);
      red = (red + 16) >> 5;
      green = (green + 16) >> 5;
      blue = (blue + 16) >> 5;
      return (red << 20) | (green << 10) | blue;
    endfunction

    // Stream word of one local index
    function logic [127:0] word(int local_index, int clear_color);
      logic [127:0] result;
      int pixel_color;
      result = '0;
      for (int owner = 0; owner < 4; owner++) begin
        pixel_color = resolve(owner * 256 + local_index, clear_color);
        result[32 * owner +: 32] = {2'b00, pixel_color[29:0]};
      end
      return result;
    endfunction
  endclass

endpackage
