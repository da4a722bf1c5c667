// Partition testbench

`timescale 1ns/1ps

module aar_partition_tb;

  localparam int ENTRIES      = 4;
  localparam int MACROS       = 2 * ENTRIES;
  localparam int CREDITS      = 16;
  localparam int GATHER       = 8;
  localparam int CREDIT_DELAY = 2;
  localparam int OPEN_DELAY   = 4;
  localparam int PIXEL_DELAY  = 2;
  localparam int DEPTH_MAX    = 'hffffff;
  localparam int COLOR_MAX    = 'h3fffffff;

  // Outputs are judged from the second rising edge with rst_n low: the first
  // loads the port register and the second resets the logic behind it.
  localparam int RESET_EDGES  = 2;

  // Clock
  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Partition under test
  logic                rst_n = 1'b0;
  logic                in_valid = 1'b0;
  logic                in_tile_end = 1'b0;
  logic [7:0]          in_pixel = '0;
  logic [23:0]         in_depth = '0;
  logic [5:0]          in_coverage = '0;
  logic [29:0]         in_color = '0;
  wire                 in_credit;
  wire                 in_open;
  wire                 px_valid;
  wire  [29:0]         px_color;
  logic                px_credit = 1'b0;
  logic [29:0]         cfg_clear_color = '0;
  logic [15:0]         cfg_tolerance = '0;
  logic                bist_start = 1'b0;
  wire                 bist_done;
  wire  [MACROS-1:0]   bist_fail;
  wire  [3:0]          scan_out;

  aar_partition dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_tile_end     (in_tile_end),
    .in_pixel        (in_pixel),
    .in_depth        (in_depth),
    .in_coverage     (in_coverage),
    .in_color        (in_color),
    .in_credit       (in_credit),
    .in_open         (in_open),
    .px_valid        (px_valid),
    .px_color        (px_color),
    .px_credit       (px_credit),
    .cfg_clear_color (cfg_clear_color),
    .cfg_tolerance   (cfg_tolerance),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // Reference store, one list of entries per pixel
  bit store_valid    [256][ENTRIES];
  int store_depth    [256][ENTRIES];
  int store_coverage [256][ENTRIES];
  int store_color    [256][ENTRIES];

  function automatic void clear_store();
    for (int pixel = 0; pixel < 256; pixel++)
      for (int slot = 0; slot < ENTRIES; slot++)
        store_valid[pixel][slot] = 1'b0;
  endfunction

  // Stronger: more coverage, then smaller depth
  function automatic bit stronger(int coverage_a, int depth_a, int coverage_b, int depth_b);
    if (coverage_a != coverage_b)
      return coverage_a > coverage_b;
    return depth_a < depth_b;
  endfunction

  // Insert rules, counting each outcome
  int outcome_merge = 0;
  int outcome_insert = 0;
  int outcome_evict = 0;
  int outcome_drop = 0;

  function automatic void insert(int pixel, int depth, int coverage, int color, int tolerance);
    int low;
    int high;
    int hit;
    int weakest;
    low = depth - tolerance;
    high = depth + tolerance;
    if (low < 0)
      low = 0;
    if (high > DEPTH_MAX)
      high = DEPTH_MAX;
    if (coverage == 0) begin
      outcome_drop++;
      return;
    end
    hit = -1;
    for (int slot = ENTRIES - 1; slot >= 0; slot--)
      if (store_valid[pixel][slot] && store_depth[pixel][slot] >= low && store_depth[pixel][slot] <= high)
        hit = slot;
    if (hit >= 0) begin
      if (coverage > store_coverage[pixel][hit])
        store_color[pixel][hit] = color;
      store_coverage[pixel][hit] = store_coverage[pixel][hit] + coverage;
      if (store_coverage[pixel][hit] > 32)
        store_coverage[pixel][hit] = 32;
      outcome_merge++;
      return;
    end
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (!store_valid[pixel][slot]) begin
        store_valid[pixel][slot] = 1'b1;
        store_depth[pixel][slot] = depth;
        store_coverage[pixel][slot] = coverage;
        store_color[pixel][slot] = color;
        outcome_insert++;
        return;
      end
    end
    weakest = 0;
    for (int slot = 1; slot < ENTRIES; slot++)
      if (!stronger(store_coverage[pixel][slot], store_depth[pixel][slot],
                    store_coverage[pixel][weakest], store_depth[pixel][weakest]))
        weakest = slot;
    if (stronger(coverage, depth, store_coverage[pixel][weakest], store_depth[pixel][weakest])) begin
      store_depth[pixel][weakest] = depth;
      store_coverage[pixel][weakest] = coverage;
      store_color[pixel][weakest] = color;
      outcome_evict++;
    end else begin
      outcome_drop++;
    end
  endfunction

  // Resolve arithmetic
  function automatic int resolve(int pixel, int clear);
    int order [ENTRIES];
    int count;
    int remaining;
    int weight;
    int sum [3];
    int result;
    count = 0;
    for (int slot = 0; slot < ENTRIES; slot++)
      if (store_valid[pixel][slot]) begin
        order[count] = slot;
        count++;
      end
    for (int pass = 0; pass < count; pass++)
      for (int index = 0; index + 1 < count; index++)
        if (store_depth[pixel][order[index + 1]] < store_depth[pixel][order[index]]) begin
          int swap;
          swap = order[index];
          order[index] = order[index + 1];
          order[index + 1] = swap;
        end
    remaining = 32;
    for (int channel = 0; channel < 3; channel++)
      sum[channel] = 0;
    for (int index = 0; index < count; index++) begin
      weight = store_coverage[pixel][order[index]];
      if (weight > remaining)
        weight = remaining;
      remaining = remaining - weight;
      for (int channel = 0; channel < 3; channel++)
        sum[channel] = sum[channel] + weight * ((store_color[pixel][order[index]] >> (10 * channel)) & 1023);
    end
    result = 0;
    for (int channel = 0; channel < 3; channel++) begin
      sum[channel] = sum[channel] + remaining * ((clear >> (10 * channel)) & 1023);
      result = result | (((sum[channel] + 16) >> 5) << (10 * channel));
    end
    return result;
  endfunction

  // Transfers of the tile being sent
  typedef struct {
    bit tile_end;
    int pixel;
    int depth;
    int coverage;
    int color;
  } transfer_t;

  transfer_t pending [$];
  int        expected [$];

  string test_name = "mixed";
  int    seed = 1;
  int    tiles = 12;
  int    send_percent = 100;
  int    drain_percent = 100;
  int    errors = 0;
  int    cycle = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  // Pick a depth: mostly near a few surfaces, sometimes at the range ends
  function automatic int pick_depth(int base);
    case (pick(0, 9))
      0: return pick(0, 40);
      1: return DEPTH_MAX - pick(0, 40);
      2: return pick(0, DEPTH_MAX);
      default: return base + pick(-300, 300);
    endcase
  endfunction

  function automatic int pick_coverage();
    case (pick(0, 9))
      0: return 0;
      1: return 32;
      default: return pick(1, 31);
    endcase
  endfunction

  function automatic void add_fragment(int pixel, int depth, int coverage, int color);
    transfer_t transfer;
    transfer.tile_end = 1'b0;
    transfer.pixel = pixel;
    transfer.depth = depth;
    transfer.coverage = coverage;
    transfer.color = color;
    pending.push_back(transfer);
  endfunction

  // Build one tile and fold it into the reference store
  function automatic void build_tile(int tolerance, int clear);
    int base;
    int pixel;
    int distance;
    int length;
    int other;
    int groups;
    transfer_t transfer;
    base = pick(1000, DEPTH_MAX - 1000);
    groups = (test_name == "workload") ? 0 : pick(10, 40);
    for (int group = 0; group < groups; group++) begin
      pixel = pick(0, 255);
      case (test_name == "ties" ? 4 : pick(0, 6))
        // Same pixel every 1 to 4 transfers, one bank or alternating banks
        0, 1: begin
          distance = pick(1, 4);
          length = pick(2, 10);
          for (int index = 0; index < length * distance; index++) begin
            if (index % distance == 0) begin
              add_fragment(pixel, pick_depth(base), pick_coverage(), pick(0, COLOR_MAX));
            end else begin
              other = pick(0, 127) * 2 + (chance(50) ? (pixel & 1) : 1 - (pixel & 1));
              if (other == pixel)
                other = other ^ 2;
              add_fragment(other, pick_depth(base), pick_coverage(), pick(0, COLOR_MAX));
            end
          end
        end
        // Many surfaces on one pixel, forcing evictions and drops
        2: begin
          length = pick(6, 16);
          for (int index = 0; index < length; index++)
            add_fragment(pixel, pick(0, 20) * (tolerance + 1) * 3 + pick(0, 9), pick_coverage(), pick(0, COLOR_MAX));
        end
        // A few pixels in both banks, in random order
        3: begin
          length = pick(20, 60);
          for (int index = 0; index < length; index++) begin
            case (pick(0, 2))
              0: other = pixel;
              1: other = pixel ^ 2;
              default: other = pixel ^ 1;
            endcase
            add_fragment(other, pick_depth(base), pick_coverage(), pick(0, COLOR_MAX));
          end
        end
        // Back-to-back on one pixel with coarse coverage, so strengths tie
        4: begin
          length = pick(20, 60);
          for (int index = 0; index < length; index++)
            add_fragment(pixel, pick(0, 6) * (tolerance + 1) * 3, 4 * pick(1, 4), pick(0, COLOR_MAX));
        end
        // Scattered fragments
        default: begin
          length = pick(4, 30);
          for (int index = 0; index < length; index++)
            add_fragment(pick(0, 255), pick_depth(base), pick_coverage(), pick(0, COLOR_MAX));
        end
      endcase
    end
    if (test_name == "workload") begin
      for (int index = 0; index < 256; index++)
        add_fragment(index, pick(0, DEPTH_MAX), pick(0, 32), pick(0, COLOR_MAX));
    end
    for (int index = 0; index < pending.size(); index++)
      insert(pending[index].pixel, pending[index].depth, pending[index].coverage, pending[index].color, tolerance);
    for (int index = 0; index < 256; index++)
      expected.push_back(resolve(index, clear));
    clear_store();
    transfer.tile_end = 1'b1;
    transfer.pixel = 0;
    transfer.depth = 0;
    transfer.coverage = 0;
    transfer.color = 0;
    pending.push_back(transfer);
  endfunction

  // Hub model state
  // Every variable has a start value, because a simulation from random
  // initial values fills the bench's variables too.
  int  credits = CREDITS;
  int  credit_arrival [CREDIT_DELAY + 1];
  int  pixel_credit   [PIXEL_DELAY + 1];
  int  gathered = 0;
  int  open_count = 0;
  int  open_wait = -1;
  bit  gate_open = 1'b0;
  bit  tile_started = 1'b0;
  int  tiles_sent = 0;
  int  tiles_checked = 0;
  int  pixels_checked = 0;
  int  tile_end_cycle = -1;
  int  turnaround = 0;
  int  turnaround_max = 0;
  int  stall_cycles = 0;
  int  ignore_until = 0;
  bit  bist_wait = 1'b0;
  int  bist_count = 0;
  int  reset_count = 0;
  int  reset_at = -1;
  int  bist_at = -1;
  int  fault_macro = -1;

  task automatic hub_reset();
    pending.delete();
    expected.delete();
    clear_store();
    credits = CREDITS;
    for (int index = 0; index <= CREDIT_DELAY; index++)
      credit_arrival[index] = 0;
    for (int index = 0; index <= PIXEL_DELAY; index++)
      pixel_credit[index] = 0;
    gathered = 0;
    open_wait = -1;
    gate_open = 1'b0;
    tile_started = 1'b0;
  endtask

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("cycle %0d: %s", cycle, text);
  endtask

  // Sample outputs and drive inputs once a cycle, at the falling edge
  task automatic step();
    transfer_t transfer;
    @(negedge clk);
    cycle++;

    // Tile gate opens OPEN_DELAY cycles after in_open
    if (open_wait >= 0)
      open_wait--;
    if (open_wait == 0 && !bist_wait)
      gate_open = 1'b1;

    // Credits and gather queue
    for (int index = 0; index < CREDIT_DELAY; index++)
      credit_arrival[index] = credit_arrival[index + 1];
    credit_arrival[CREDIT_DELAY] = 0;
    for (int index = 0; index < PIXEL_DELAY; index++)
      pixel_credit[index] = pixel_credit[index + 1];
    pixel_credit[PIXEL_DELAY] = 0;
    if (cycle > ignore_until) begin
      if (in_credit)
        credit_arrival[CREDIT_DELAY] = 1;
      if (px_valid) begin
        gathered++;
        if (gathered > GATHER)
          fail("gather queue overflow");
        if (expected.size() == 0) begin
          fail("pixel with none expected");
        end else begin
          if (px_color !== 30'(expected[0]))
            fail($sformatf("pixel %0d of tile %0d: got %08h, expected %08h",
                           pixels_checked % 256, tiles_checked, px_color, expected[0]));
          void'(expected.pop_front());
          pixels_checked++;
          if (pixels_checked % 256 == 0) begin
            tiles_checked++;
            $display("cycle %0d: tile %0d resolved and checked", cycle, tiles_checked);
          end
        end
      end
      if (in_open) begin
        open_count++;
        if (tile_end_cycle < 0)
          $display("cycle %0d: in_open after the clearing pass", cycle);
        if (gate_open || open_wait >= 0)
          fail("in_open while the tile gate is open");
        open_wait = OPEN_DELAY;
      end
      if (bist_done) begin
        if (!bist_wait)
          fail("bist_done without a test");
        bist_wait = 1'b0;
        bist_count++;
        if (fault_macro < 0 && bist_fail != '0)
          fail($sformatf("bist_fail %02h on good macros", bist_fail));
        if (fault_macro >= 0 && bist_fail != MACROS'(1 << fault_macro))
          fail($sformatf("bist_fail %02h, expected macro %0d", bist_fail, fault_macro));
        $display("cycle %0d: memory test done, bist_fail %02h", cycle, bist_fail);
        gate_open = 1'b1;
        tile_end_cycle = -1;
      end
    end
    credits = credits + credit_arrival[0];
    if (credits > CREDITS)
      fail("more credits than queue entries");
    if (gathered > 0 && chance(drain_percent)) begin
      gathered--;
      pixel_credit[PIXEL_DELAY] = 1;
    end
    px_credit = pixel_credit[0] != 0;

    // Memory test while idle: gate open, no tile started, stream drained
    bist_start = 1'b0;
    if (bist_at >= 0 && tiles_sent >= bist_at && gate_open && !tile_started && expected.size() == 0 && gathered == 0) begin
      bist_start = 1'b1;
      bist_wait = 1'b1;
      gate_open = 1'b0;
      bist_at = -1;
      $display("cycle %0d: memory test started", cycle);
    end

    // Next transfer
    in_valid = 1'b0;
    in_tile_end = 1'b0;
    if (gate_open && pending.size() == 0 && tiles_sent < tiles && !bist_start && !(bist_at >= 0 && tiles_sent >= bist_at)) begin
      cfg_tolerance = 16'(chance(20) ? 0 : chance(20) ? pick(0, 65535) : pick(0, 400));
      cfg_clear_color = 30'(pick(0, COLOR_MAX));
      build_tile(int'(cfg_tolerance), int'(cfg_clear_color));
    end
    if (gate_open && pending.size() != 0 && chance(send_percent)) begin
      if (credits == 0) begin
        if (tile_started) begin
          stall_cycles++;
          if (stall_cycles <= 3)
            $display("cycle %0d: no credit for a transfer", cycle);
        end
      end else begin
        transfer = pending.pop_front();
        in_valid = 1'b1;
        in_tile_end = transfer.tile_end;
        in_pixel = 8'(transfer.pixel);
        in_depth = 24'(transfer.depth);
        in_coverage = 6'(transfer.coverage);
        in_color = 30'(transfer.color);
        credits--;
        if (!tile_started && tile_end_cycle >= 0) begin
          turnaround = cycle - tile_end_cycle;
          if (turnaround > turnaround_max)
            turnaround_max = turnaround;
        end
        tile_started = 1'b1;
        if (transfer.tile_end) begin
          gate_open = 1'b0;
          tile_started = 1'b0;
          tile_end_cycle = cycle;
          tiles_sent++;
        end
      end
    end

    // Core reset in mid-traffic
    if (reset_at >= 0 && cycle == reset_at) begin
      $display("cycle %0d: reset asserted", cycle);
      rst_n = 1'b0;
      in_valid = 1'b0;
    end
  endtask

  // Hold reset, then wait for the clearing pass
  task automatic release_reset(int length);
    hub_reset();
    repeat (length) begin
      step();
      rst_n = 1'b0;
      in_valid = 1'b0;
      if (cycle > ignore_until && (px_valid || in_credit || in_open || bist_done))
        fail("output pulse while in reset");
    end
    hub_reset();
    tile_end_cycle = -1;
    rst_n = 1'b1;
    reset_count++;
    $display("cycle %0d: rst_n high", cycle);
  endtask

  initial begin
    int watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tiles=%d", tiles));
    void'($urandom(seed));
    reset_at = -1;
    bist_at = -1;
    fault_macro = -1;
    void'($value$plusargs("fault=%d", fault_macro));
    case (test_name)
      "gaps": begin
        send_percent = 60;
        drain_percent = 70;
      end
      "stall": begin
        drain_percent = 15;
      end
      "reset": begin
        reset_at = 3000 + pick(0, 2000);
      end
      "bist": begin
        bist_at = 2;
      end
      default: begin
      end
    endcase
    $display("partition test %s, seed %0d, %0d tiles", test_name, seed, tiles);

    // Reset, with a memory test requested during the clearing pass
    ignore_until = RESET_EDGES - 1;
    turnaround_max = 0;
    hub_reset();
    release_reset(4);
    if (test_name == "bist") begin
      step();
      bist_start = 1'b1;
      bist_wait = 1'b1;
      $display("cycle %0d: memory test requested during the clearing pass", cycle);
    end

    watchdog = 0;
    while (tiles_checked < tiles || expected.size() != 0 || pending.size() != 0 || bist_wait) begin
      step();
      watchdog++;
      if (reset_at >= 0 && !rst_n) begin
        ignore_until = cycle + RESET_EDGES - 1;
        reset_at = -1;
        tiles_sent = tiles_checked;
        pixels_checked = 256 * tiles_checked;
        release_reset(pick(1, 40));
        $display("cycle %0d: reset released", cycle);
      end
      if (watchdog > 2000 * (tiles + 4)) begin
        fail("watchdog: the partition stopped");
        break;
      end
    end
    repeat (40) step();
    if (px_valid || expected.size() != 0)
      fail("pixels left over");

    $display("outcomes: %0d merge, %0d insert, %0d evict, %0d drop",
             outcome_merge, outcome_insert, outcome_evict, outcome_drop);
    $display("in_open pulses %0d, memory tests %0d, resets %0d", open_count, bist_count, reset_count);
    $display("turnaround %0d cycles at most, %0d stall cycles", turnaround_max, stall_cycles);
    if (test_name == "workload" && stall_cycles != 0)
      fail("accumulation stalled");
    if (send_percent == 100 && drain_percent == 100 && turnaround_max > 272)
      fail("turnaround over budget");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
