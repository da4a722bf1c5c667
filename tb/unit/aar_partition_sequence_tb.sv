// Partition sequence testbench

`timescale 1ns/1ps

module aar_partition_sequence_tb;

  import aar_model_pkg::*;

  localparam int MACROS        = 2 * ENTRIES;
  localparam int QUEUE_CREDITS = 16;
  localparam int RETURN_DELAY  = 2;
  localparam int OPEN_DELAY    = 4;
  localparam int RESET_TO_OPEN = 129;
  localparam int START_TO_DONE = 907;
  localparam int QUIET_CYCLES  = 300;
  localparam int CYCLE_LIMIT   = 60000;

  // Clock
  real  clk_period = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Partition under test
  logic              rst_n = 1'b0;
  logic              in_valid = 1'b0;
  logic              in_tile_end = 1'b0;
  logic [7:0]        in_pixel = '0;
  logic [23:0]       in_depth = '0;
  logic [5:0]        in_coverage = '0;
  logic [29:0]       in_color = '0;
  wire               in_credit;
  wire               in_open;
  wire               px_valid;
  wire  [29:0]       px_color;
  logic              px_credit = 1'b0;
  logic [29:0]       cfg_clear_color = '0;
  logic [15:0]       cfg_tolerance = '0;
  logic              bist_start = 1'b0;
  wire               bist_done;
  wire  [MACROS-1:0] bist_fail;
  wire  [3:0]        scan_out;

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

  typedef struct {
    bit tile_end;
    int pixel;
    int depth;
    int coverage;
    int color;
  } transfer_t;

  random_source numbers = new();
  tile_model    model = new();

  transfer_t pending [$];
  int        expected [$];
  int        returns [$];

  string test_name = "bist";
  string fault_text = "";
  int    seed = 1;
  int    errors = 0;
  int    cycle = 0;
  int    tolerance;
  int    clear_color;
  bit    tiles_enabled = 1'b1;
  logic [MACROS-1:0] expected_fail = '0;

  // Hub state
  bit   judging;
  int   judge_from;
  int   reset_cycles;
  int   credits;
  bit   gate_open;
  int   open_wait;
  int   open_due;
  int   opens_owed;
  bit   start_now;
  bit   start_held;
  bit   test_running;
  bit   test_held;
  int   test_due;
  int   test_deadline;
  bit   fail_valid;
  logic [MACROS-1:0] fail_seen;

  // Counts for the summary
  int tiles_sent;
  int tiles_checked;
  int pixels_checked;
  int opens_seen;
  int tests_done;
  int resets_done;

  task automatic fail(string text);
    errors++;
    if (errors <= 12)
      $display("cycle %0d: ERROR %s", cycle, text);
  endtask

  task automatic hub_reset();
    pending.delete();
    expected.delete();
    returns.delete();
    model.clear();
    credits = QUEUE_CREDITS;
    gate_open = 1'b0;
    open_wait = 0;
    open_due = -1;
    opens_owed = 0;
    start_now = 1'b0;
    test_running = 1'b0;
    test_held = 1'b0;
    test_due = -1;
    test_deadline = -1;
    fail_valid = 1'b0;
  endtask

  // Sample this cycle's outputs, then drive its inputs, at the falling edge
  task automatic step();
    transfer_t transfer;
    @(negedge clk);
    cycle++;
    if (cycle == judge_from)
      judging = 1'b1;
    if (open_wait > 0) begin
      open_wait--;
      if (open_wait == 0 && !test_running)
        gate_open = 1'b1;
    end

    if (judging) begin
      // Queue credits
      if (in_credit) begin
        credits++;
        if (credits > QUEUE_CREDITS)
          fail("in_credit with no transfer in the queue");
      end

      // Resolved pixels
      if (px_valid) begin
        returns.push_back(cycle + RETURN_DELAY);
        if (expected.size() == 0) begin
          fail("px_valid with no pixel expected");
        end else begin
          if (px_color !== 30'(expected[0]))
            fail($sformatf("pixel %0d of tile %0d: px_color %08h, expected %08h",
                           pixels_checked % 256, tiles_checked + 1, px_color, expected[0]));
          void'(expected.pop_front());
          pixels_checked++;
          if (pixels_checked % 256 == 0) begin
            tiles_checked++;
            $display("cycle %0d: tile %0d resolved and checked", cycle, tiles_checked);
          end
        end
      end

      // Announcements of the next tile
      if (in_open) begin
        opens_seen++;
        open_wait = OPEN_DELAY;
        if (open_due >= 0) begin
          if (cycle != open_due)
            fail($sformatf("in_open %0d cycles after reset, expected %0d",
                           RESET_TO_OPEN + cycle - open_due, RESET_TO_OPEN));
          else
            $display("cycle %0d: in_open after the clearing pass", cycle);
          open_due = -1;
          if (test_running && test_held)
            test_deadline = cycle + START_TO_DONE;
        end else if (opens_owed > 0) begin
          opens_owed--;
          if (expected.size() == 0)
            fail("in_open after the last pixel of its tile");
        end else begin
          fail("in_open with no reset or tile end to answer");
        end
      end
      if (open_due >= 0 && cycle > open_due) begin
        fail($sformatf("no in_open %0d cycles after reset", RESET_TO_OPEN));
        open_due = -1;
      end

      // Memory test end
      if (bist_done) begin
        if (!test_running) begin
          fail("bist_done with no memory test running");
        end else begin
          if (test_held && test_deadline < 0)
            fail("bist_done before the clearing pass ended");
          if (test_due >= 0 && cycle != test_due)
            fail($sformatf("bist_done %0d cycles after bist_start, expected %0d",
                           START_TO_DONE + cycle - test_due, START_TO_DONE));
          if (bist_fail !== expected_fail)
            fail($sformatf("bist_fail %02h, expected %02h", bist_fail, expected_fail));
          $display("cycle %0d: memory test done, bist_fail %02h", cycle, bist_fail);
          test_running = 1'b0;
          tests_done++;
          gate_open = 1'b1;
          fail_valid = 1'b1;
          fail_seen = bist_fail;
        end
      end else if (test_running) begin
        if (test_due >= 0 && cycle > test_due) begin
          fail($sformatf("no bist_done %0d cycles after bist_start", START_TO_DONE));
          test_running = 1'b0;
        end
        if (test_deadline >= 0 && cycle > test_deadline) begin
          fail($sformatf("no bist_done within %0d cycles of the clearing pass end", START_TO_DONE));
          test_running = 1'b0;
        end
      end
      if (fail_valid && !bist_done && bist_fail !== fail_seen) begin
        fail($sformatf("bist_fail changed to %02h before the next start", bist_fail));
        fail_seen = bist_fail;
      end
    end

    // Reset, held low for reset_cycles
    in_valid = 1'b0;
    in_tile_end = 1'b0;
    bist_start = 1'b0;
    px_credit = 1'b0;
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      reset_cycles--;
      return;
    end
    if (!rst_n) begin
      rst_n = 1'b1;
      open_due = cycle + RESET_TO_OPEN;
      judge_from = cycle + 1;
      resets_done++;
      $display("cycle %0d: rst_n high", cycle);
    end

    // Gather credits
    if (returns.size() != 0 && returns[0] == cycle) begin
      px_credit = 1'b1;
      void'(returns.pop_front());
    end

    // Memory test request
    if (start_now) begin
      bist_start = 1'b1;
      start_now = 1'b0;
      test_running = 1'b1;
      test_held = start_held;
      test_due = start_held ? -1 : cycle + START_TO_DONE;
      test_deadline = -1;
      fail_valid = 1'b0;
      gate_open = 1'b0;
      if (start_held)
        $display("cycle %0d: bist_start during the clearing pass", cycle);
      else
        $display("cycle %0d: bist_start", cycle);
    end

    // Next transfer
    if (gate_open && pending.size() != 0 && credits > 0) begin
      transfer = pending.pop_front();
      in_valid = 1'b1;
      in_tile_end = transfer.tile_end;
      in_pixel = 8'(transfer.pixel);
      in_depth = 24'(transfer.depth);
      in_coverage = 6'(transfer.coverage);
      in_color = 30'(transfer.color);
      credits--;
      if (transfer.tile_end) begin
        gate_open = 1'b0;
        opens_owed++;
        tiles_sent++;
      end
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles)
      step();
  endtask

  task automatic apply_reset(int length);
    $display("cycle %0d: rst_n low for %0d cycles", cycle + 1, length);
    judging = 1'b0;
    judge_from = -1;
    hub_reset();
    reset_cycles = length;
    step();
    while (!rst_n)
      step();
  endtask

  // Build one tile around a few surfaces and a few busy pixels
  function automatic void build_tile();
    int        pool [6];
    int        surfaces [4];
    int        transfers;
    int        pixel;
    int        depth;
    int        coverage;
    transfer_t transfer;
    for (int index = 0; index < 6; index++)
      pool[index] = numbers.range(0, 255);
    surfaces[0] = numbers.range(1000, 4000000);
    for (int index = 1; index < 4; index++)
      surfaces[index] = surfaces[index - 1] + 2 * tolerance + numbers.range(1, 3000);
    transfers = numbers.range(40, 200);
    for (int index = 0; index < transfers; index++) begin
      pixel = numbers.chance(60) ? pool[numbers.range(0, 5)] : numbers.range(0, 255);
      case (numbers.range(0, 9))
        0: depth = numbers.range(0, DEPTH_LIMIT);
        1: depth = DEPTH_LIMIT - numbers.range(0, 20);
        2: depth = numbers.range(0, 20);
        default: depth = surfaces[numbers.range(0, 3)] + numbers.range(-tolerance, tolerance);
      endcase
      case (numbers.range(0, 9))
        0: coverage = 0;
        1, 2: coverage = FULL_COVERAGE;
        default: coverage = numbers.range(1, 31);
      endcase
      transfer.tile_end = 1'b0;
      transfer.pixel = pixel;
      transfer.depth = depth;
      transfer.coverage = coverage;
      transfer.color = numbers.color();
      pending.push_back(transfer);
      void'(model.insert(pixel, depth, coverage, transfer.color, tolerance));
    end
    for (int index = 0; index < 256; index++)
      expected.push_back(model.resolve(index, clear_color));
    model.clear();
    transfer.tile_end = 1'b1;
    transfer.pixel = 0;
    transfer.depth = 0;
    transfer.coverage = 0;
    transfer.color = 0;
    pending.push_back(transfer);
  endfunction

  // Send tiles as the gate opens, then wait for their last pixel
  task automatic run_tiles(int count);
    int waited;
    if (!tiles_enabled)
      return;
    for (int tile = 0; tile < count; tile++) begin
      waited = 0;
      while (!(gate_open && pending.size() == 0) && waited < 5000) begin
        step();
        waited++;
      end
      if (waited >= 5000) begin
        fail("tile gate never opened");
        return;
      end
      build_tile();
    end
    wait_drained();
  endtask

  task automatic wait_drained();
    int waited;
    waited = 0;
    while ((pending.size() != 0 || expected.size() != 0) && waited < 5000) begin
      step();
      waited++;
    end
    if (waited >= 5000)
      fail($sformatf("%0d transfers and %0d pixels still outstanding", pending.size(), expected.size()));
  endtask

  task automatic request_test(bit held);
    start_now = 1'b1;
    start_held = held;
    step();
  endtask

  task automatic wait_test();
    int waited;
    waited = 0;
    while (test_running && waited < 3000) begin
      step();
      waited++;
    end
  endtask

  // Memory tests around tiles, a reset and the clearing pass
  task automatic run_tests();
    apply_reset(numbers.range(2, 40));
    idle(numbers.range(1, 100));
    request_test(1'b1);
    wait_test();
    run_tiles(2);

    idle(20);
    request_test(1'b0);
    wait_test();
    $display("cycle %0d: checking that no in_open follows the test", cycle);
    idle(QUIET_CYCLES);
    run_tiles(2);

    idle(20);
    request_test(1'b0);
    idle(numbers.range(1, 900));
    apply_reset(numbers.range(1, 8));
    idle(RESET_TO_OPEN + 10);
    run_tiles(1);

    idle(20);
    request_test(1'b0);
    wait_test();
    run_tiles(1);
    idle(QUIET_CYCLES);
  endtask

  // Resets at random points of the tile sequence
  task automatic run_resets();
    int reset_at;
    apply_reset(numbers.range(1, 40));
    for (int round = 0; round < 6; round++) begin
      reset_at = cycle + numbers.range(1, 1500);
      while (cycle < reset_at) begin
        if (gate_open && pending.size() == 0)
          build_tile();
        step();
      end
      apply_reset(numbers.range(1, 40));
    end
    run_tiles(2);
    idle(20);
  endtask

  initial begin
    int slot;
    int bank;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    numbers.seed(longint'(seed));
    tolerance = numbers.chance(30) ? 0 : numbers.range(0, 400);
    clear_color = numbers.color();
    cfg_tolerance = 16'(tolerance);
    cfg_clear_color = 30'(clear_color);

    // Expect the failing macro that the model names, 2e + bank
    if ($value$plusargs("macro_fault=%s", fault_text)) begin
      if ($sscanf(fault_text, "entry[%d].pair[%d]", slot, bank) == 2 && slot < ENTRIES && bank < 2)
        expected_fail = MACROS'(1) << (2 * slot + bank);
      else
        fail($sformatf("macro_fault=%s names no single macro as entry[e].pair[b]", fault_text));
      tiles_enabled = 1'b0;
    end
    $display("partition sequence test %s, seed %0d, tolerance %0d, clear color %08h, expected bist_fail %02h",
             test_name, seed, tolerance, clear_color, expected_fail);

    judging = 1'b0;
    judge_from = -1;
    reset_cycles = 0;
    hub_reset();
    case (test_name)
      "bist": run_tests();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (pending.size() != 0 || expected.size() != 0)
      fail($sformatf("%0d transfers and %0d pixels left over", pending.size(), expected.size()));
    if (opens_owed != 0)
      fail($sformatf("%0d tiles without in_open", opens_owed));
    if (test_running)
      fail("memory test still running at the end");
    $display("%0d tiles sent, %0d checked, %0d in_open pulses, %0d memory tests, %0d resets",
             tiles_sent, tiles_checked, opens_seen, tests_done, resets_done);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("cycle %0d: ERROR watchdog", cycle);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

endmodule
