// Hub unit testbench

`timescale 1ns/1ps

module aar_hub_tb;

  localparam OPEN_LEAD   = 8;
  localparam CLEAR_PASS  = 130;
  localparam TEST_CYCLES = 1500;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          frag_valid = 1'b0;
  reg  [511:0] frag_data = 512'd0;
  reg          m_axis_tready = 1'b1;
  reg  [3:0]   in_credit = 4'd0;
  reg  [3:0]   in_open = 4'd0;
  reg  [3:0]   px_valid = 4'd0;
  reg  [119:0] px_color = 120'd0;
  reg  [3:0]   partition_bist_done = 4'd0;
  reg  [31:0]  partition_bist_fail = 32'd0;
  reg  [29:0]  ring_clear_color = 30'd0;
  reg  [15:0]  ring_tolerance = 16'd0;
  reg          ring_update = 1'b0;
  reg          bist_request = 1'b0;

  wire         frag_ready;
  wire         m_axis_tvalid;
  wire [127:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         partition_rst_n;
  wire [3:0]   in_valid;
  wire [3:0]   in_tile_end;
  wire [31:0]  in_pixel;
  wire [95:0]  in_depth;
  wire [23:0]  in_coverage;
  wire [119:0] in_color;
  wire         px_credit;
  wire [29:0]  cfg_clear_color;
  wire [15:0]  cfg_tolerance;
  wire         partition_bist_start;
  wire         bist_done;
  wire [33:0]  bist_fail;

  aar_hub dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .port_rst_n           (rst_n),
    .test_enable          (1'b0),
    .frag_valid           (frag_valid),
    .frag_ready           (frag_ready),
    .frag_data            (frag_data),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .partition_rst_n      (partition_rst_n),
    .in_valid             (in_valid),
    .in_tile_end          (in_tile_end),
    .in_pixel             (in_pixel),
    .in_depth             (in_depth),
    .in_coverage          (in_coverage),
    .in_color             (in_color),
    .in_credit            (in_credit),
    .in_open              (in_open),
    .px_valid             (px_valid),
    .px_color             (px_color),
    .px_credit            (px_credit),
    .cfg_clear_color      (cfg_clear_color),
    .cfg_tolerance        (cfg_tolerance),
    .partition_bist_start (partition_bist_start),
    .partition_bist_done  (partition_bist_done),
    .partition_bist_fail  (partition_bist_fail),
    .ring_clear_color     (ring_clear_color),
    .ring_tolerance       (ring_tolerance),
    .ring_update          (ring_update),
    .bist_request         (bist_request),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  always #0.5 clk = ~clk;

  // Bench state
  int          errors = 0;
  int          cycle = 0;
  string       test_name;

  // Partition models
  localparam MODE_CLEAR = 0;
  localparam MODE_TAKE  = 1;
  localparam MODE_DRAIN = 2;
  localparam MODE_READ  = 3;
  localparam MODE_TAIL  = 4;
  localparam MODE_TEST  = 5;

  typedef struct packed {
    logic        tile_end;
    logic [7:0]  pixel;
    logic [29:0] color;
  } transfer_t;

  transfer_t   queue [4][$];
  logic [29:0] value [4][256];
  int          mode [4];
  int          wait_count [4];
  int          read_index [4];
  int          gather_credits [4];
  logic [29:0] latched_clear [4];
  logic [7:0]  fail_pattern [4];
  int          skip_percent = 0;
  int          open_cycle [4];
  int          resolves = 0;
  int          tests_run = 0;
  logic [15:0] tolerance_seen = 16'd0;

  // Expected stream
  logic [29:0] image [4][256];
  logic [127:0] expected_words [$];
  logic [29:0] clear_now = 30'd0;
  logic [29:0] clear_next = 30'd0;
  int          words_seen = 0;
  int          tiles_seen = 0;
  int          ready_low_ok = 0;

  // Latency probes
  int          last_open_cycle = -1;
  int          ready_rise_cycle = -1;
  int          last_px_cycle = -1;
  int          ready_latency = -1;
  int          word_latency = -1;
  logic [7:0]  px_history = 8'd0;
  logic        probe = 1'b0;
  logic        tvalid_before = 1'b0;
  logic        tready_random = 1'b0;
  int          tile_end_accept_cycle = -1;
  int          tile_end_seen_cycle = -1;
  int          stream_run = 0;
  int          stream_run_max = 0;
  int          bist_start_cycle = -1;
  int          bist_done_cycle = -1;
  int          stream_done_cycle = -1;
  logic        frag_ready_before = 1'b0;

  function automatic logic [29:0] mix(input logic [29:0] old, input logic [29:0] color);
    return (old * 3) ^ color;
  endfunction

  // Model the four partitions, driving their outputs between edges
  always @(negedge clk) begin
    cycle++;
    in_credit = 4'd0;
    in_open = 4'd0;
    px_valid = 4'd0;
    partition_bist_done = 4'd0;

    for (int part = 0; part < 4; part++) begin
      if (!partition_rst_n) begin
        queue[part].delete();
        for (int index = 0; index < 256; index++)
          value[part][index] = 30'd0;
        mode[part] = MODE_CLEAR;
        wait_count[part] = CLEAR_PASS;
        gather_credits[part] = 8;
        continue;
      end

      // Receive from the spine
      if (in_valid[part]) begin
        transfer_t item;
        item.tile_end = in_tile_end[part];
        item.pixel = in_pixel[8*part +: 8];
        item.color = in_color[30*part +: 30];
        queue[part].push_back(item);
        if (queue[part].size() > 16) begin
          $display("ERROR: partition %0d input queue over 16", part);
          errors++;
        end
      end
      if (px_credit) begin
        gather_credits[part]++;
        if (gather_credits[part] > 8) begin
          $display("ERROR: partition %0d has %0d gather credits", part, gather_credits[part]);
          errors++;
        end
      end

      // Start the memory test only when idle
      if (partition_bist_start) begin
        if (mode[part] != MODE_TAKE || queue[part].size() != 0) begin
          $display("ERROR: partition %0d got bist_start while busy (mode %0d)", part, mode[part]);
          errors++;
        end
        mode[part] = MODE_TEST;
        wait_count[part] = TEST_CYCLES + 37 * part;
        continue;
      end

      case (mode[part])
        MODE_CLEAR, MODE_TEST: begin
          wait_count[part]--;
          if (wait_count[part] == 0) begin
            if (mode[part] == MODE_CLEAR)
              in_open[part] = 1'b1;
            else begin
              partition_bist_done[part] = 1'b1;
              partition_bist_fail[8*part +: 8] = fail_pattern[part];
              for (int index = 0; index < 256; index++)
                value[part][index] = 30'd0;
            end
            mode[part] = MODE_TAKE;
          end
        end
        MODE_TAKE: begin
          if (queue[part].size() != 0) begin
            transfer_t item;
            item = queue[part].pop_front();
            in_credit[part] = 1'b1;
            if (item.tile_end) begin
              mode[part] = MODE_DRAIN;
              wait_count[part] = 4;
            end else begin
              value[part][item.pixel] = mix(value[part][item.pixel], item.color);
            end
          end
        end
        MODE_DRAIN: begin
          wait_count[part]--;
          if (wait_count[part] == 0) begin
            latched_clear[part] = cfg_clear_color;
            mode[part] = MODE_READ;
            read_index[part] = 0;
          end
        end
        MODE_READ: begin
          if (gather_credits[part] > 0 && $urandom_range(1, 100) > skip_percent) begin
            px_valid[part] = 1'b1;
            px_color[30*part +: 30] = value[part][read_index[part]] ^ latched_clear[part];
            value[part][read_index[part]] = 30'd0;
            gather_credits[part]--;
            read_index[part]++;
            if (read_index[part] == 256 - OPEN_LEAD) begin
              in_open[part] = 1'b1;
              open_cycle[part] = cycle;
            end
            if (read_index[part] == 256) begin
              mode[part] = MODE_TAIL;
              wait_count[part] = 2;
              if (part == 0)
                resolves++;
            end
          end
        end
        default: begin
          wait_count[part]--;
          if (wait_count[part] == 0)
            mode[part] = MODE_TAKE;
        end
      endcase
    end

    // Tolerance may change only while no fragment is in flight
    if (cfg_tolerance != tolerance_seen) begin
      for (int part = 0; part < 4; part++) begin
        if (queue[part].size() != 0 || in_valid[part]) begin
          $display("ERROR: tolerance changed while partition %0d had transfers in flight", part);
          errors++;
        end
      end
      tolerance_seen = cfg_tolerance;
    end

    // Latency probes
    px_history = {px_history[6:0], px_valid == 4'hf};
    if (px_credit && probe && !px_history[3]) begin
      $display("ERROR: px_credit in cycle %0d without a quad three cycles before", cycle);
      errors++;
    end
    if (in_open != 4'd0)
      last_open_cycle = cycle;
    if (px_valid != 4'd0)
      last_px_cycle = cycle;
    if (in_tile_end[0])
      tile_end_seen_cycle = cycle;
    if (frag_ready && !frag_ready_before) begin
      ready_rise_cycle = cycle;
      ready_latency = cycle - last_open_cycle;
    end
    frag_ready_before = frag_ready;
    if (partition_bist_start)
      bist_start_cycle = cycle;
  end

  // Check the stream
  always @(negedge clk) begin
    #0.2;
    if (rst_n) begin
      if (m_axis_tvalid)
        stream_run++;
      else
        stream_run = 0;
      if (stream_run > stream_run_max)
        stream_run_max = stream_run;
      if (m_axis_tvalid && !tvalid_before)
        word_latency = cycle - last_px_cycle;
      tvalid_before = m_axis_tvalid;
      if (tready_random)
        m_axis_tready = $urandom_range(0, 2) != 0;
    end
  end

  always @(negedge clk) begin
    #0.3;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      if (expected_words.size() == 0) begin
        $display("ERROR: stream word with no tile expected");
        errors++;
      end else begin
        logic [127:0] want;
        want = expected_words.pop_front();
        if (m_axis_tdata !== want) begin
          if (errors < 10)
            $display("ERROR: tile %0d word %0d: got %h want %h", tiles_seen, words_seen, m_axis_tdata, want);
          errors++;
        end
      end
      if (m_axis_tlast !== (words_seen == 255)) begin
        $display("ERROR: tile %0d word %0d: tlast %b", tiles_seen, words_seen, m_axis_tlast);
        errors++;
      end
      words_seen++;
      if (words_seen == 256) begin
        words_seen = 0;
        tiles_seen++;
        stream_done_cycle = cycle;
      end
    end
    if (bist_done) begin
      bist_done_cycle = cycle;
      tests_run++;
    end
  end

  // Stimulus
  logic accepting = 1'b0;
  int   accept_stalls = 0;
  int   tile_beats = 0;

  task automatic add_expected_tile(input logic [29:0] clear);
    for (int index = 0; index < 256; index++) begin
      logic [127:0] word;
      for (int part = 0; part < 4; part++) begin
        word[32*part +: 32] = {2'b00, image[part][index] ^ clear};
        image[part][index] = 30'd0;
      end
      expected_words.push_back(word);
    end
  endtask

  function automatic logic [511:0] make_beat(input int style);
    logic [511:0] data;
    int           order [$];
    int           owner;
    logic [3:0]   quad_x;
    logic [3:0]   quad_y;
    logic [4:0]   x;
    logic [4:0]   y;
    logic [29:0]  color;

    data = 512'd0;
    for (int lane = 0; lane < 4; lane++)
      order.push_back(lane);
    order.shuffle();
    quad_x = 4'($urandom);
    quad_y = 4'($urandom);

    if (style == 2) begin
      data[1:0] = 2'd2;
      return data;
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (style == 0) begin
        owner = order[lane];
        x = {quad_x, owner[0]};
        y = {quad_y, owner[1]};
      end else begin
        x = 5'($urandom);
        y = 5'($urandom);
        owner = {y[0], x[0]};
      end
      color = 30'($urandom);
      data[128*lane +: 72] = {color, 6'($urandom_range(1, 32)), 24'($urandom), y, x, 2'd1};
    end
    return data;
  endfunction

  // Record a beat's effect on the expected image
  task automatic account(input logic [511:0] data);
    for (int lane = 0; lane < 4; lane++) begin
      logic [71:0] field;
      int owner;
      int index;
      field = data[128*lane +: 72];
      if (field[1:0] == 2'd1) begin
        owner = {field[7], field[2]};
        index = {field[11:8], field[6:3]};
        image[owner][index] = mix(image[owner][index], field[71:42]);
      end
    end
  endtask

  // Send one tile: beats then the tile-end marker
  task automatic send_tile(input int beats, input int style, input int gap_percent,
                           input int update_at, input int request_at);
    int           sent = 0;
    logic [511:0] beat;
    logic         last;

    beat = make_beat(beats == 0 ? 2 : style);
    while (1) begin
      @(negedge clk);
      #0.1;
      ring_update = 1'b0;
      bist_request = 1'b0;
      if (accepting) begin
        account(beat);
        if (beat[1:0] == 2'd2) begin
          tile_end_accept_cycle = cycle - 1;
          add_expected_tile(clear_now);
          clear_now = clear_next;
          accepting = 1'b0;
          frag_valid = 1'b0;
          break;
        end
        sent++;
        beat = make_beat(sent == beats ? 2 : style);
      end
      if (sent == update_at && frag_valid) begin
        clear_next = 30'($urandom);
        ring_clear_color = clear_next;
        ring_tolerance = 16'($urandom);
        ring_update = 1'b1;
      end
      if (sent == request_at && sent > 0)
        bist_request = 1'b1;
      last = frag_valid;
      frag_valid = ($urandom_range(1, 100) > gap_percent);
      frag_data = beat;
      accepting = frag_valid & frag_ready;
      if (frag_valid && !frag_ready && sent > 0)
        accept_stalls++;
    end
  endtask

  task automatic wait_ready(input int limit);
    int count = 0;
    while (!frag_ready && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (!frag_ready) begin
      $display("ERROR: frag_ready still low after %0d cycles", limit);
      errors++;
    end
  endtask

  task automatic wait_stream(input int limit);
    int count = 0;
    while (expected_words.size() != 0 && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (expected_words.size() != 0) begin
      $display("ERROR: %0d stream words missing", expected_words.size());
      errors++;
    end
  endtask

  task automatic check_equal(input string name, input int got, input int want);
    if (got != want) begin
      $display("ERROR: %s is %0d, expected %0d", name, got, want);
      errors++;
    end else begin
      $display("%s: %0d", name, got);
    end
  endtask

  task automatic reset_hub(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    frag_valid = 1'b0;
    accepting = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    ring_update = 1'b1;
    clear_now = ring_clear_color;
    clear_next = ring_clear_color;
    @(negedge clk);
    ring_update = 1'b0;
    expected_words.delete();
    words_seen = 0;
    for (int part = 0; part < 4; part++)
      for (int index = 0; index < 256; index++)
        image[part][index] = 30'd0;
  endtask

  // Tiles with random gaps, back-pressure and configuration changes
  task automatic run_traffic;
    $display("traffic: tiles with gaps, stalls and configuration changes");
    skip_percent = 20;
    tready_random = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      wait_ready(2000);
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(0, 400) : 0) @(negedge clk);
      send_tile($urandom_range(0, 300), tile % 2, 25, (tile % 3 == 1) ? 5 : -1, -1);
    end
    wait_stream(20000);
    tready_random = 1'b0;
    m_axis_tready = 1'b1;
    skip_percent = 0;
    $display("traffic: %0d tiles streamed", tiles_seen);
  endtask

  // Short tiles against a stopped stream fill both buffers and stall the
  // read passes through the gather credits
  task automatic run_back_pressure;
    $display("back-pressure: short tiles with m_axis_tready low");
    fork
      begin
        for (int tile = 0; tile < 5; tile++) begin
          wait_ready(4000);
          send_tile($urandom_range(0, 20), 0, 0, -1, -1);
        end
      end
      begin
        m_axis_tready = 1'b0;
        repeat (1500) @(negedge clk);
        m_axis_tready = 1'b1;
      end
    join
    wait_stream(5000);
    $display("back-pressure: %0d tiles streamed", tiles_seen);
  endtask

  // Back-to-back whole quads with m_axis_tready high
  task automatic run_full_rate;
    int tile_end_latency;
    $display("full rate: back-to-back quads");
    m_axis_tready = 1'b1;
    accept_stalls = 0;
    stream_run_max = 0;
    probe = 1'b1;
    for (int tile = 0; tile < 4; tile++) begin
      wait_ready(2000);
      send_tile(256, 0, 0, -1, -1);
      @(negedge clk);
      #0.2;
      tile_end_latency = tile_end_seen_cycle - tile_end_accept_cycle;
    end
    wait_stream(5000);
    probe = 1'b0;
    check_equal("accumulate stall cycles", accept_stalls, 0);
    check_equal("longest stream run", stream_run_max, 256);
    check_equal("in_open to frag_ready, cycles", ready_latency, 2);
    check_equal("tile end accepted to in_tile_end, cycles", tile_end_latency, 2);
    check_equal("last pixel to m_axis_tvalid, cycles", word_latency, 5);
  endtask

  // Memory test requested in the middle of a tile
  task automatic run_test_mid_tile(input logic [33:0] want_fail);
    int done_before;
    $display("memory test: request in the middle of a tile");
    for (int part = 0; part < 4; part++)
      fail_pattern[part] = (part == 2) ? 8'h41 : 8'h00;
    done_before = tests_run;
    wait_ready(2000);
    accept_stalls = 0;
    send_tile(100, 0, 10, -1, 40);
    check_equal("stall cycles in the tile of the request", accept_stalls, 0);
    if (frag_ready) begin
      $display("ERROR: frag_ready high right after the tile end of a test request");
      errors++;
    end
    fork
      begin
        while (tests_run == done_before) begin
          @(negedge clk);
          #0.4;
          if (frag_ready && tests_run == done_before) begin
            $display("ERROR: frag_ready rose before the memory test ended");
            errors++;
            break;
          end
        end
      end
      begin
        repeat ($urandom_range(0, 3)) @(negedge clk);
        m_axis_tready = 1'b0;
        repeat (400) @(negedge clk);
        m_axis_tready = 1'b1;
      end
    join
    if (bist_start_cycle <= stream_done_cycle) begin
      $display("ERROR: bist_start in cycle %0d before the stream ended in cycle %0d",
               bist_start_cycle, stream_done_cycle);
      errors++;
    end
    if (bist_fail !== want_fail) begin
      $display("ERROR: bist_fail %h, expected %h", bist_fail, want_fail);
      errors++;
    end else begin
      $display("bist_fail %h", bist_fail);
    end
    $display("memory test took %0d cycles from bist_start", bist_done_cycle - bist_start_cycle);
    wait_ready(10);
  endtask

  // Memory test requested between tiles
  task automatic run_test_idle;
    int done_before;
    int low_after;
    $display("memory test: request between tiles");
    done_before = tests_run;
    wait_ready(2000);
    @(negedge clk);
    bist_request = 1'b1;
    @(negedge clk);
    bist_request = 1'b0;
    low_after = 0;
    while (frag_ready && low_after < 10) begin
      @(negedge clk);
      low_after++;
    end
    check_equal("request to frag_ready low, cycles", low_after, 1);
    while (tests_run == done_before)
      @(negedge clk);
    wait_ready(10);
  endtask

  // Core reset in the middle of a memory test
  task automatic run_test_abort;
    int done_before;
    $display("memory test: aborted by a core reset");
    done_before = tests_run;
    @(negedge clk);
    bist_request = 1'b1;
    @(negedge clk);
    bist_request = 1'b0;
    repeat (500) @(negedge clk);
    reset_hub(40);
    repeat (3000) @(negedge clk);
    check_equal("test reports after the abort", tests_run - done_before, 0);
    wait_ready(2000);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    for (int part = 0; part < 4; part++)
      fail_pattern[part] = 8'h00;

    reset_hub(40);
    wait_ready(1000);

    if (test_name == "fault") begin
      $display("memory test with a stuck bit in tile buffer 1");
      for (int part = 0; part < 4; part++)
        fail_pattern[part] = 8'h00;
      run_test_idle();
      if (bist_fail !== {2'b10, 32'h0}) begin
        $display("ERROR: bist_fail %h, expected %h", bist_fail, {2'b10, 32'h0});
        errors++;
      end else begin
        $display("bist_fail %h", bist_fail);
      end
    end else begin
      run_traffic();
      run_back_pressure();
      run_full_rate();
      run_test_mid_tile({2'b00, 32'h00410000});
      run_traffic();
      run_test_idle();
      run_test_abort();
      run_traffic();
    end

    $display("%0d tiles streamed, %0d memory tests, %0d errors", tiles_seen, tests_run, errors);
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
