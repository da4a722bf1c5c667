// Crossbar unit testbench

`timescale 1ns/1ps

module aar_hub_crossbar_tb;

  localparam CREDITS = 16;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          frag_valid = 1'b0;
  reg  [511:0] frag_data = 512'd0;
  reg          gate_open_next = 1'b1;
  reg  [3:0]   in_credit = 4'd0;

  wire         frag_ready;
  wire         beat_accept;
  wire         beat_tile_end;
  wire [3:0]   in_valid;
  wire [3:0]   in_tile_end;
  wire [31:0]  in_pixel;
  wire [95:0]  in_depth;
  wire [23:0]  in_coverage;
  wire [119:0] in_color;

  aar_crossbar dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (rst_n),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_data      (frag_data),
    .beat_accept    (beat_accept),
    .beat_tile_end  (beat_tile_end),
    .gate_open_next (gate_open_next),
    .in_valid       (in_valid),
    .in_tile_end    (in_tile_end),
    .in_pixel       (in_pixel),
    .in_depth       (in_depth),
    .in_coverage    (in_coverage),
    .in_color       (in_color),
    .in_credit      (in_credit)
  );

  always #0.5 clk = ~clk;

  // Expected transfers: {beat, tile end, pixel, depth, coverage, color}
  typedef struct packed {
    int         beat;
    logic       helper;
    logic [5:0] raw_coverage;
    logic       tile_end;
    logic [7:0] pixel;
    logic [23:0] depth;
    logic [5:0] coverage;
    logic [29:0] color;
  } transfer_t;

  transfer_t expected [4][$];
  int        owed [4];
  int        owed_peak [4];
  int        hold_credits [4];
  int        beat_first [int];
  int        beat_last [int];
  int        beat_cycles [int];
  int        beat_accept_cycle [int];
  int        errors = 0;
  int        cycle = 0;
  int        beats_sent = 0;
  int        transfers = 0;
  int        stall_cycles = 0;
  int        phase = 0;
  int        credit_delay = 0;
  int        helper_seen [64];

  // Build one beat and queue its expected transfers
  function automatic logic [511:0] make_beat(input int style, input int beat);
    logic [511:0] data;
    int           order [$];
    int           count [4];
    int           owner;
    int           kind;
    int           most;
    logic [4:0]   x;
    logic [4:0]   y;
    logic [5:0]   coverage;
    logic [23:0]  depth;
    logic [29:0]  color;
    transfer_t    item;

    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
            $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int lane = 0; lane < 4; lane++) begin
      order.push_back(lane);
      count[lane] = 0;
    end
    order.shuffle();

    if (style == 2) begin
      for (int lane = 0; lane < 4; lane++)
        data[128*lane +: 2] = 2'd0;
      data[1:0] = 2'd2;
      for (int part = 0; part < 4; part++) begin
        item = '0;
        item.beat = beat;
        item.tile_end = 1'b1;
        expected[part].push_back(item);
      end
      beat_cycles[beat] = 1;
      return data;
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (style == 0) begin
        owner = order[lane];
        kind = 1;
      end else begin
        owner = $urandom_range(0, 3);
        kind = $urandom_range(0, 9);
        kind = (style == 4 || kind < 7) ? 1 : ((kind < 9) ? 0 : 3);
      end
      x = 5'($urandom);
      y = 5'($urandom);
      x[0] = owner[0];
      y[0] = owner[1];
      depth = 24'($urandom);
      coverage = 6'($urandom);
      color = 30'($urandom);
      data[128*lane +: 72] = {color, coverage, depth, y, x, 2'(kind)};
      if (kind == 1) begin
        item.beat = beat;
        item.tile_end = 1'b0;
        item.pixel = {y[4:1], x[4:1]};
        item.depth = depth;
        // A helper lane (coverage 33 to 63) passes on coverage 0
        item.coverage = (coverage > 32) ? 6'd0 : coverage;
        item.helper = (coverage > 32);
        item.raw_coverage = coverage;
        item.color = color;
        expected[owner].push_back(item);
        count[owner]++;
      end
    end

    most = 1;
    for (int part = 0; part < 4; part++)
      if (count[part] > most)
        most = count[part];
    beat_cycles[beat] = most;
    return data;
  endfunction

  // Receive transfers and return credits
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;
      in_credit = 4'd0;
      for (int part = 0; part < 4; part++) begin
        if (in_valid[part]) begin
          transfer_t want;
          transfer_t got;

          got.tile_end = in_tile_end[part];
          got.pixel = in_pixel[8*part +: 8];
          got.depth = in_depth[24*part +: 24];
          got.coverage = in_coverage[6*part +: 6];
          got.color = in_color[30*part +: 30];
          if (expected[part].size() == 0) begin
            $display("ERROR: partition %0d got an unexpected transfer", part);
            errors++;
          end else begin
            want = expected[part].pop_front();
            got.beat = want.beat;
            got.helper = want.helper;
            got.raw_coverage = want.raw_coverage;
            if (want.helper)
              helper_seen[want.raw_coverage]++;
            if (want.tile_end) begin
              if (!got.tile_end) begin
                $display("ERROR: partition %0d beat %0d: fragment where a tile end was due", part, want.beat);
                errors++;
              end
            end else if (got != want) begin
              $display("ERROR: partition %0d beat %0d: got %h want %h", part, want.beat, got, want);
              errors++;
            end
            if (!beat_first.exists(want.beat))
              beat_first[want.beat] = cycle;
            beat_last[want.beat] = cycle;
          end
          transfers++;
          owed[part]++;
          if (owed[part] > owed_peak[part])
            owed_peak[part] = owed[part];
          if (owed[part] > CREDITS) begin
            $display("ERROR: partition %0d holds %0d transfers, over its %0d credits", part, owed[part], CREDITS);
            errors++;
          end
        end

        if (hold_credits[part] > 0)
          hold_credits[part]--;
        else if (owed[part] > 0 && $urandom_range(0, credit_delay) == 0) begin
          in_credit[part] = 1'b1;
          owed[part]--;
        end
        if (phase == 3 && $urandom_range(0, 60) == 0)
          hold_credits[part] = $urandom_range(20, 80);
      end
    end
  end

  // Offer beats of one style. frag_ready only changes at a rising edge, so
  // the acceptance at the next edge is known once the inputs are driven.
  task automatic run_beats(input int count, input int style, input int gap_percent);
    int           sent = 0;
    int           number;
    logic         accepting = 1'b0;
    logic [511:0] beat;

    number = beats_sent;
    beat = make_beat(style == 3 ? ($urandom_range(0, 7) == 0 ? 2 : 1) : style, number);
    while (sent < count) begin
      @(negedge clk);
      #0.1;
      if (accepting) begin
        sent++;
        beats_sent++;
        number = beats_sent;
        if (sent < count)
          beat = make_beat(style == 3 ? ($urandom_range(0, 7) == 0 ? 2 : 1) : style, number);
      end
      if (sent < count && $urandom_range(1, 100) > gap_percent) begin
        frag_valid = 1'b1;
        frag_data = beat;
      end else begin
        frag_valid = 1'b0;
      end
      accepting = frag_valid & frag_ready;
      if (accepting)
        beat_accept_cycle[number] = cycle;
      if (frag_valid && !frag_ready)
        stall_cycles++;
    end
    frag_valid = 1'b0;
  endtask

  task automatic drain;
    int idle = 0;
    while (idle < 40) begin
      @(negedge clk);
      if (in_valid == 4'd0)
        idle++;
      else
        idle = 0;
    end
  endtask

  // Check the split rule: each beat spans exactly as many cycles as its
  // most frequent owner, and the next beat follows without a gap
  task automatic check_spans(input int first, input int last, input string name, output real mean);
    int bad = 0;
    int gaps = 0;
    int total = 0;
    for (int beat = first; beat < last; beat++) begin
      if (!beat_first.exists(beat))
        continue;
      total += beat_last[beat] - beat_first[beat] + 1;
      if (beat_last[beat] - beat_first[beat] + 1 != beat_cycles[beat]) begin
        if (bad < 5)
          $display("ERROR: %s beat %0d spans %0d cycles, expected %0d", name, beat,
                   beat_last[beat] - beat_first[beat] + 1, beat_cycles[beat]);
        bad++;
      end
      if (beat + 1 < last && beat_first.exists(beat + 1) && beat_first[beat + 1] != beat_last[beat] + 1)
        gaps++;
    end
    if (bad > 0)
      errors++;
    if (gaps > 0) begin
      $display("ERROR: %s has %0d gaps between back-to-back beats", name, gaps);
      errors++;
    end
    mean = real'(total) / real'(last - first);
    $display("%s: %0d beats in %0d crossbar cycles, %0.3f cycles per beat", name, last - first, total, mean);
  endtask

  initial begin
    int  mark;
    int  fewest;
    real mean;

    for (int part = 0; part < 4; part++) begin
      owed[part] = 0;
      owed_peak[part] = 0;
      hold_credits[part] = 0;
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Whole quads in random lane order pass one a cycle
    $display("phase 1: whole quads at full rate");
    phase = 1;
    mark = beats_sent;
    stall_cycles = 0;
    run_beats(400, 0, 0);
    drain();
    check_spans(mark, beats_sent, "quads", mean);
    if (stall_cycles > 1) begin
      $display("ERROR: %0d stall cycles on whole quads", stall_cycles);
      errors++;
    end
    // Accepted at one edge, on in_* from the next: two sampling points on
    if (beat_first[mark] - beat_accept_cycle[mark] != 2) begin
      $display("ERROR: first transfer %0d cycles after acceptance, expected 2",
               beat_first[mark] - beat_accept_cycle[mark]);
      errors++;
    end

    // Random owners split over cycles in lane order
    $display("phase 2: random owners with empty and reserved lanes");
    phase = 2;
    mark = beats_sent;
    run_beats(2000, 1, 0);
    drain();
    check_spans(mark, beats_sent, "random lanes", mean);

    // Four random owners a beat need 2.125 cycles on average
    $display("phase 3: four fragments with random owners");
    mark = beats_sent;
    run_beats(3000, 4, 0);
    drain();
    check_spans(mark, beats_sent, "random owners", mean);
    if (mean < 2.075 || mean > 2.175) begin
      $display("ERROR: %0.3f cycles per beat, expected 2.125", mean);
      errors++;
    end

    // Tile ends among fragments, with credits held back
    $display("phase 4: tile ends and credit stalls");
    phase = 3;
    credit_delay = 3;
    run_beats(3000, 3, 20);
    phase = 0;
    credit_delay = 0;
    drain();
    for (int part = 0; part < 4; part++) begin
      $display("partition %0d: peak of %0d transfers held", part, owed_peak[part]);
      if (owed_peak[part] != CREDITS) begin
        $display("ERROR: partition %0d never used all of its credits", part);
        errors++;
      end
    end

    // Every helper lane coverage passed on as 0
    fewest = helper_seen[33];
    for (int coverage = 33; coverage < 64; coverage++) begin
      if (helper_seen[coverage] < fewest)
        fewest = helper_seen[coverage];
      if (helper_seen[coverage] == 0) begin
        $display("ERROR: no helper lane with coverage %0d", coverage);
        errors++;
      end
    end
    $display("helper lanes: at least %0d of each coverage from 33 to 63 checked", fewest);

    // Everything delivered
    for (int part = 0; part < 4; part++) begin
      if (expected[part].size() != 0) begin
        $display("ERROR: partition %0d is missing %0d transfers", part, expected[part].size());
        errors++;
      end
    end

    $display("%0d beats, %0d transfers, %0d errors", beats_sent, transfers, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
