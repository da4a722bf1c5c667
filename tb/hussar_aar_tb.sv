`timescale 1ns/1ps

// Tile resolver testbench

module hussar_aar_tb;

  import aar_model_pkg::*;

  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 0.3;
  localparam real CORE_RESET_NS = 40.0;
  localparam real RING_RESET_NS = 40.0;
  // A commit needs one ring_clk edge to act and four clk edges to cross, so a
  // commit closer than this to a reset release may or may not count.
  localparam real CROSSING_NS = 30.0;

  // March C- reads every word five times on the single read port for each of
  // two backgrounds, and the clearing pass writes 128 words.
  localparam int BIST_MINIMUM_CYCLES = 2 * 5 * 128 + 128;

  // Longer than a whole memory test, whose tile buffer part takes 2,560 cycles
  localparam int BIST_TEST_CYCLES = 3000;

  // The state reads done up to nine ring_clk cycles after frag_ready rises,
  // and a read returns the value one cycle after its last byte.
  localparam real BIST_STATUS_LAG_NS = 100.0;

  // Cycles from the rise of rst_n to the rise of frag_ready: the clearing
  // pass, with the synchronizer, the hub and the partitions' port registers
  localparam int RESET_TO_READY = 134;

  // The same with a memory test requested during the clearing pass, which
  // the tile buffer test of 2,560 cycles dominates
  localparam int RESET_TO_TEST_READY = 2699;

  // In test mode rst_n reaches the synchronous resets without the synchronizer
  localparam int TEST_MODE_RESET_TO_READY = 132;

  // From the rise of frag_ready after a tile end to m_axis_tvalid with that
  // tile's word 0, with no gather stall and the stream idle
  localparam int OPEN_TO_FIRST_WORD = 19;

  localparam int ERROR_LIMIT = 40;
  localparam int CASE_LIMIT = 16384;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic frag_valid = 1'b0;
  logic [511:0] frag_data = '0;
  wire frag_ready;
  wire m_axis_tvalid;
  wire [127:0] m_axis_tdata;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  hussar_aar dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .frag_valid     (frag_valid),
    .frag_data      (frag_data),
    .frag_ready     (frag_ready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  random_source numbers;
  stimulus_source stimulus;
  tile_model model;
  string test_name = "";
  real clk_period = 1.0;
  int error_count = 0;
  int cycle = 0;
  bit checks_enabled = 1'b0;

  function automatic void fail(string rule, string detail);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR cycle %0d at %0.3f ns [%s] %s: %s", cycle, $realtime, test_name, rule, detail);
    if (error_count == ERROR_LIMIT) begin
      $display("error limit reached");
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Ready pattern, kept apart from the stimulus numbers
  int unsigned ready_state = 32'h2545F491;

  function automatic bit ready_chance(int percent);
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return (ready_state % 100) < percent;
  endfunction

  // Configuration history
  typedef struct {
    realtime at;
    int clear;
    int tolerance;
  } commit_t;

  commit_t commit_log [$];
  int held_clear = 0;
  int held_tolerance = 0;
  realtime boundary_time = 0.0;
  realtime boundary_margin = 0.0;

  function automatic void log_commit(int clear, int tolerance);
    commit_t entry;
    entry.at = $realtime;
    entry.clear = clear;
    entry.tolerance = tolerance;
    commit_log.push_back(entry);
  endfunction

  // Core model state
  bit tile_open = 1'b0;
  bit open_awaited = 1'b0;
  int tile_number = 0;
  int tile_clear = 0;
  int tile_tolerance = 0;
  int tile_first_cycle = 0;
  realtime tile_first_time = 0.0;
  int tile_expected_cycles = 0;
  int tile_stalls = 0;
  int tile_beats = 0;
  bit last_end_valid = 1'b0;
  int last_end_cycle = 0;
  int accepted_beats = 0;
  int accepted_fragments = 0;
  longint coverage_sum = 0;
  int tiles_closed = 0;
  int max_turnaround = 0;
  int total_stalls = 0;
  int last_beat_of_pixel [PIXELS];
  bit outcome_trace = 1'b0;
  string outcome_history [PIXELS];
  int last_cycle_of_pixel [PIXELS];
  int outcome_count [OUTCOMES];
  int distance_count [OUTCOMES][5];
  bit measure_split = 1'b0;
  int split_beats = 0;
  int split_expected = 0;
  int split_measured = 0;
  int split_previous_cycles = 0;
  logic [511:0] split_previous_beat = '0;
  int split_beat_errors = 0;

  // Helper lanes, and models that give them coverage 32 or coverage[4:0]
  // to show which stream words they would change
  localparam int HELPER_TILES = 64;
  tile_model clamp_model;
  tile_model low_bits_model;
  bit helper_probe = 1'b0;
  int helper_lanes = 0;
  int helper_by_lane [4];
  int helper_by_value [64];
  int helper_after_fragment [5];
  int fragment_after_helper [5];
  int helper_same_pixel_beats = 0;
  int helper_split_beats = 0;
  int helper_before_marker = 0;
  int helper_after_marker = 0;
  int helper_tready_low = 0;
  int helper_on_match = 0;
  int helper_full_pixel = 0;
  int helper_in_tile [HELPER_TILES];
  int helper_tiles_probed = 0;
  int clamp_words = 0;
  int low_bits_words = 0;
  bit previous_beat_helper = 1'b0;
  int crossbar_cycle = 0;
  int last_fragment_cycle [PIXELS];
  int last_helper_cycle [PIXELS];

  typedef struct {
    int number;
    int first_cycle;
    realtime first_time;
    int end_cycle;
    int stalls;
    int clear;
    int tolerance;
  } tile_record_t;

  tile_record_t tile_log [$];

  typedef struct {
    logic [127:0] data;
    bit last;
    int tile;
    int index;
  } word_t;

  word_t stream_queue [$];

  // Configuration of a tile: the last commit made before its boundary
  function automatic void select_tile_config();
    realtime limit;
    int chosen;
    limit = boundary_time - boundary_margin;
    chosen = -1;
    foreach (commit_log[index]) begin
      if (commit_log[index].at <= limit)
        chosen = index;
      else if (commit_log[index].at <= $realtime)
        fail("bench sequencing", $sformatf("commit at %0.1f ns is too close to the tile boundary at %0.1f ns",
             commit_log[index].at, boundary_time));
    end
    if (chosen < 0) begin
      fail("bench sequencing", "no configuration before the first tile");
      chosen = 0;
    end
    tile_clear = commit_log[chosen].clear;
    tile_tolerance = commit_log[chosen].tolerance;
  endfunction

  function automatic void open_tile();
    tile_open = 1'b1;
    tile_number++;
    tile_first_cycle = cycle;
    tile_first_time = $realtime;
    tile_expected_cycles = 0;
    tile_stalls = 0;
    tile_beats = 0;
    if (last_end_valid && cycle - last_end_cycle > max_turnaround)
      max_turnaround = cycle - last_end_cycle;
    select_tile_config();
    crossbar_cycle = 0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      last_beat_of_pixel[pixel] = -100;
      last_fragment_cycle[pixel] = -100;
      last_helper_cycle[pixel] = -100;
    end
  endfunction

  // Stream words that helper lanes at coverage 32 or coverage[4:0] would change
  function automatic void probe_helper_tile();
    int clamp_count;
    int low_bits_count;
    logic [127:0] expected;
    clamp_count = 0;
    low_bits_count = 0;
    for (int index = 0; index < TILE_WORDS; index++) begin
      expected = model.word(index, tile_clear);
      if (clamp_model.word(index, tile_clear) !== expected)
        clamp_count++;
      if (low_bits_model.word(index, tile_clear) !== expected)
        low_bits_count++;
    end
    clamp_model.clear();
    low_bits_model.clear();
    clamp_words += clamp_count;
    low_bits_words += low_bits_count;
    if (tile_number < HELPER_TILES && helper_in_tile[tile_number] > 0) begin
      helper_tiles_probed++;
      note($sformatf("tile %0d: %0d helper lanes, which at coverage 32 would change %0d words and at coverage[4:0] %0d",
           tile_number, helper_in_tile[tile_number], clamp_count, low_bits_count));
      if (clamp_count == 0 || low_bits_count == 0)
        fail("stimulus", $sformatf("the helper lanes of tile %0d would change no word", tile_number));
    end
  endfunction

  function automatic void close_tile();
    word_t word;
    tile_record_t record;
    if (helper_probe)
      probe_helper_tile();
    for (int index = 0; index < TILE_WORDS; index++) begin
      word.data = model.word(index, tile_clear);
      word.last = (index == TILE_WORDS - 1);
      word.tile = tile_number;
      word.index = index;
      stream_queue.push_back(word);
    end
    model.clear();
    record.number = tile_number;
    record.first_cycle = tile_first_cycle;
    record.first_time = tile_first_time;
    record.end_cycle = cycle;
    record.stalls = tile_stalls;
    record.clear = tile_clear;
    record.tolerance = tile_tolerance;
    tile_log.push_back(record);
    if (measure_split && helper_probe && cycle - tile_first_cycle != tile_expected_cycles)
      fail("crossbar split rate", $sformatf("marker of tile %0d accepted %0d cycles after its first beat, the split rule gives %0d",
           tile_number, cycle - tile_first_cycle, tile_expected_cycles));
    if (measure_split) begin
      split_expected += tile_expected_cycles;
      split_measured += cycle - tile_first_cycle;
      note($sformatf("tile %0d: %0d beats, marker accepted %0d cycles after the first beat, split rule %0d", tile_number,
           tile_beats, cycle - tile_first_cycle, tile_expected_cycles));
    end
    tile_open = 1'b0;
    open_awaited = 1'b1;
    tiles_closed++;
    last_end_valid = 1'b1;
    last_end_cycle = cycle;
    boundary_time = $realtime;
    boundary_margin = 0.0;
  endfunction

  // Helper lanes and real fragments of one pixel, cycles apart on the spine
  function automatic void count_helper(int pixel, int lane_number, int coverage, int depth, int transfer_cycle);
    int distance;
    int held;
    bit match;
    held = 0;
    match = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (model.valid[pixel][slot]) begin
        held++;
        if (model.depth[pixel][slot] >= depth - tile_tolerance && model.depth[pixel][slot] <= depth + tile_tolerance)
          match = 1'b1;
      end
    end
    if (match)
      helper_on_match++;
    if (held == ENTRIES)
      helper_full_pixel++;
    helper_lanes++;
    helper_by_lane[lane_number]++;
    helper_by_value[coverage]++;
    if (tile_number < HELPER_TILES)
      helper_in_tile[tile_number]++;
    if (tready_hold_low)
      helper_tready_low++;
    distance = transfer_cycle - last_fragment_cycle[pixel];
    if (distance >= 1 && distance <= 4)
      helper_after_fragment[distance]++;
    last_helper_cycle[pixel] = transfer_cycle;
  endfunction

  function automatic void count_fragment(int pixel, int coverage, int transfer_cycle);
    int distance;
    if (coverage == 0)
      return;
    distance = transfer_cycle - last_helper_cycle[pixel];
    if (distance >= 1 && distance <= 4)
      fragment_after_helper[distance]++;
    last_fragment_cycle[pixel] = transfer_cycle;
  endfunction

  function automatic void apply_fragment(logic [127:0] lane, int lane_number, int transfer_cycle);
    int pixel;
    int outcome;
    int distance;
    int coverage;
    pixel = lane_pixel(lane);
    coverage = int'(lane[41:36]);
    outcome = model.insert(pixel, int'(lane[35:12]), coverage, int'(lane[71:42]), tile_tolerance);
    accepted_fragments++;
    coverage_sum += coverage;
    if (is_helper_coverage(coverage))
      count_helper(pixel, lane_number, coverage, int'(lane[35:12]), transfer_cycle);
    else
      count_fragment(pixel, coverage, transfer_cycle);
    if (helper_probe) begin
      void'(clamp_model.insert(pixel, int'(lane[35:12]), is_helper_coverage(coverage) ? FULL_COVERAGE : coverage,
                               int'(lane[71:42]), tile_tolerance));
      void'(low_bits_model.insert(pixel, int'(lane[35:12]), coverage & 31, int'(lane[71:42]), tile_tolerance));
    end
    outcome_count[outcome]++;
    distance = accepted_beats - last_beat_of_pixel[pixel];
    if (distance >= 1 && distance <= 4)
      distance_count[outcome][distance]++;
    last_beat_of_pixel[pixel] = accepted_beats;

    // Outcome and cycles since the pixel's last fragment, capped at 9
    if (outcome_trace) begin
      distance = cycle - last_cycle_of_pixel[pixel];
      if (distance > 9)
        distance = 9;
      outcome_history[pixel] = {outcome_history[pixel], outcome_letter(outcome), $sformatf("%0d", distance)};
      last_cycle_of_pixel[pixel] = cycle;
    end
  endfunction

  function automatic string owner_list(logic [511:0] data);
    string text;
    text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_kind(data[128 * lane +: 128]) == KIND_FRAGMENT)
        text = {text, $sformatf(" %0d", lane_pixel(data[128 * lane +: 128]) / 256)};
      else
        text = {text, " -"};
    end
    return text;
  endfunction

  // The skid register may take a beat while the one before it is still split,
  // so beat k is accepted within the previous beat's split of the rule's sum.
  function automatic void check_split_interval(logic [511:0] data);
    int measured;
    if (tile_open) begin
      measured = cycle - tile_first_cycle;
      if (measured > tile_expected_cycles || measured < tile_expected_cycles - split_previous_cycles) begin
        split_beat_errors++;
        if (split_beat_errors <= 5)
          fail("crossbar split rate", $sformatf("beat %0d of tile %0d accepted %0d cycles after its first beat, the split rule gives %0d to %0d (previous beat owners%s)",
               tile_beats + 1, tile_number, measured, tile_expected_cycles - split_previous_cycles,
               tile_expected_cycles, owner_list(split_previous_beat)));
      end
    end
    split_previous_cycles = split_cycles(data);
    split_previous_beat = data;
  endfunction

  function automatic bit lane_is_helper(logic [127:0] lane);
    return lane_kind(lane) == KIND_FRAGMENT && is_helper_coverage(int'(lane[41:36]));
  endfunction

  // Helper lanes in split beats, beside a fragment of their pixel and beside markers
  function automatic void count_helper_beat(logic [511:0] data);
    bit helper;
    bit same_pixel;
    helper = 1'b0;
    same_pixel = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_is_helper(data[128 * lane +: 128])) begin
        helper = 1'b1;
        for (int other = 0; other < 4; other++)
          if (lane_kind(data[128 * other +: 128]) == KIND_FRAGMENT && !lane_is_helper(data[128 * other +: 128])
              && data[128 * other + 36 +: 6] != 6'd0
              && lane_pixel(data[128 * other +: 128]) == lane_pixel(data[128 * lane +: 128]))
            same_pixel = 1'b1;
      end
    end
    if (same_pixel)
      helper_same_pixel_beats++;
    if (helper && split_cycles(data) > 1)
      helper_split_beats++;
    if (helper && tile_beats == 0 && last_end_valid)
      helper_after_marker++;
    previous_beat_helper = helper;
  endfunction

  function automatic void accept_beat(logic [511:0] data);
    int rank [4];
    int owner;
    accepted_beats++;
    if (measure_split)
      check_split_interval(data);
    if (!tile_open)
      open_tile();
    if (lane_kind(data[127:0]) == KIND_TILE_END) begin
      if (previous_beat_helper && tile_beats > 0)
        helper_before_marker++;
      previous_beat_helper = 1'b0;
      close_tile();
      return;
    end
    count_helper_beat(data);
    tile_beats++;
    split_beats++;
    tile_expected_cycles += split_cycles(data);

    // Lanes of one owner leave the crossbar in lane order, one a cycle
    foreach (rank[index])
      rank[index] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_kind(data[128 * lane +: 128]) == KIND_FRAGMENT) begin
        owner = lane_pixel(data[128 * lane +: 128]) / 256;
        apply_fragment(data[128 * lane +: 128], lane, crossbar_cycle + rank[owner]);
        rank[owner]++;
      end
    end
    crossbar_cycle += split_cycles(data);
  endfunction

  // Fragment driver
  typedef struct {
    logic [511:0] data;
    int tile;
  } beat_t;

  beat_t beat_queue [$];
  bit frag_pause = 1'b0;
  bit frag_random_valid = 1'b0;
  bit frag_offered = 1'b0;

  always @(posedge clk) begin
    if (checks_enabled && !rst_n && frag_ready)
      fail("fragment port in reset", "frag_ready is high while rst_n is low");
    if (frag_offered && !frag_ready && tile_open) begin
      tile_stalls++;
      total_stalls++;
    end
    if (frag_offered && frag_ready) begin
      accept_beat(beat_queue[0].data);
      void'(beat_queue.pop_front());
      frag_offered = 1'b0;
    end

    // Hold an offered beat until it is taken
    if (frag_random_valid) begin
      frag_valid <= ready_chance(50);
      frag_data <= {numbers.word(), numbers.word(), numbers.word(), numbers.word(),
                    numbers.word(), numbers.word(), numbers.word(), numbers.word()};
    end else if (!frag_offered && beat_queue.size() > 0 && !frag_pause) begin
      frag_valid <= 1'b1;
      frag_data <= beat_queue[0].data;
      frag_offered = 1'b1;
    end else if (!frag_offered) begin
      frag_valid <= 1'b0;
      frag_data <= '0;
    end
  end

  // Keep only the beat on the port
  function automatic void trim_beats();
    while (beat_queue.size() > (frag_offered ? 1 : 0))
      void'(beat_queue.pop_back());
  endfunction

  // Stream receiver
  int stream_words = 0;
  int tready_percent = 100;
  bit tready_hold_low = 1'b0;
  bit stream_stalled = 1'b0;
  bit stream_reset_seen = 1'b0;
  logic [127:0] stalled_data = '0;
  logic stalled_last = 1'b0;
  bit case_compare = 1'b0;
  int case_words = 0;
  logic [31:0] case_config [0:3];
  logic [511:0] case_beats [0:CASE_LIMIT-1];
  logic [127:0] case_stream [0:CASE_LIMIT-1];

  function automatic int tile_clear_of(int number);
    foreach (tile_log[index])
      if (tile_log[index].number == number)
        return tile_log[index].clear;
    return 0;
  endfunction

  function automatic int tile_tolerance_of(int number);
    foreach (tile_log[index])
      if (tile_log[index].number == number)
        return tile_log[index].tolerance;
    return 0;
  endfunction

  function automatic string word_difference(logic [127:0] expected, logic [127:0] actual, int index);
    string text;
    int x;
    int y;
    text = "";
    for (int owner = 0; owner < 4; owner++) begin
      if (expected[32 * owner +: 32] !== actual[32 * owner +: 32]) begin
        x = 2 * (index % 16) + (owner & 1);
        y = 2 * (index / 16) + (owner >> 1);
        text = {text, $sformatf(" partition %0d pixel (%0d,%0d) expected %08h got %08h;",
                owner, x, y, expected[32 * owner +: 32], actual[32 * owner +: 32])};
      end
    end
    return text;
  endfunction

  // A core reset across no clk edge during a resolve pass leaves one stale
  // pixel in every gather queue, and each word streamed is then the model's
  // word before it.
  bit stream_behind = 1'b0;
  bit behind_known = 1'b0;
  logic [127:0] behind_data = '0;
  int behind_checked = 0;

  // Rise of frag_ready after a tile end, against that tile's word 0
  bit measure_open_lead = 1'b0;
  int open_rise_cycles [$];
  int open_lead_checks = 0;
  logic frag_ready_seen = 1'b0;

  always @(negedge clk) begin
    if (open_awaited && frag_ready && !frag_ready_seen) begin
      open_rise_cycles.push_back(cycle);
      open_awaited = 1'b0;
    end
    frag_ready_seen = frag_ready;
  end

  function automatic void check_open_lead(word_t expected);
    int lead;
    if (open_rise_cycles.size() == 0) begin
      fail("open lead", $sformatf("word 0 of tile %0d came before frag_ready rose after its tile end", expected.tile));
      return;
    end
    lead = cycle - open_rise_cycles.pop_front();
    open_lead_checks++;
    if (lead != OPEN_TO_FIRST_WORD)
      fail("open lead", $sformatf("word 0 of tile %0d came %0d cycles after frag_ready rose, expected %0d",
           expected.tile, lead, OPEN_TO_FIRST_WORD));
  endfunction

  always @(posedge clk) begin
    word_t expected;
    if (checks_enabled && !rst_n && m_axis_tvalid)
      fail("stream in reset", "m_axis_tvalid is high while rst_n is low");

    // Words against the model
    if (m_axis_tvalid && m_axis_tready && checks_enabled) begin
      if (stream_queue.size() == 0) begin
        fail("stream", $sformatf("unexpected word %032h", m_axis_tdata));
      end else begin
        expected = stream_queue.pop_front();
        if (measure_open_lead && expected.index == 0)
          check_open_lead(expected);
        if (stream_behind) begin
          if (behind_known && m_axis_tdata !== behind_data)
            fail("stream data", $sformatf("tile %0d word %0d one word behind:%s", expected.tile, expected.index,
                 word_difference(behind_data, m_axis_tdata, (expected.index + 255) % 256)));
          if (behind_known)
            behind_checked++;
          behind_data = expected.data;
          behind_known = 1'b1;
        end else if (m_axis_tdata !== expected.data)
          fail("stream data", $sformatf("tile %0d word %0d (clear color %08h, tolerance %0d):%s",
               expected.tile, expected.index, tile_clear_of(expected.tile), tile_tolerance_of(expected.tile),
               word_difference(expected.data, m_axis_tdata, expected.index)));
        if (m_axis_tlast !== expected.last)
          fail("stream tlast", $sformatf("tile %0d word %0d has m_axis_tlast %b", expected.tile, expected.index,
               m_axis_tlast));
      end
      if (case_compare) begin
        if (stream_words >= case_words)
          fail("case stream", "more words than the case file holds");
        else if (m_axis_tdata !== case_stream[stream_words] || m_axis_tlast !== (stream_words % 256 == 255))
          fail("case stream", $sformatf("word %0d expected %032h got %032h (tlast %b)", stream_words,
               case_stream[stream_words], m_axis_tdata, m_axis_tlast));
      end
      stream_words++;
    end

    // Handshake: a word stays until taken
    if (stream_stalled && !stream_reset_seen && rst_n && checks_enabled) begin
      if (!m_axis_tvalid)
        fail("stream handshake", "m_axis_tvalid fell before the word was taken");
      else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last)
        fail("stream handshake", "m_axis_tdata or m_axis_tlast changed while m_axis_tready was low");
    end
    stream_stalled = m_axis_tvalid && !m_axis_tready;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;
    stream_reset_seen = 1'b0;

    // Drive ready
    if (tready_hold_low)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= ready_chance(tready_percent);
  end

  // Ring register model
  logic [7:0] shadow [6];
  bit shadow_known [6];
  bit commit_toggle = 1'b0;
  int bist_requests = 0;
  realtime bist_start_time = 0.0;

  function automatic void ring_register_write(int address, logic [7:0] value);
    if (address <= 5) begin
      shadow[address] = (address == 3) ? (value & 8'h3F) : value;
      shadow_known[address] = 1'b1;
    end else if (address == 6) begin
      for (int index = 0; index < 6; index++)
        if (!shadow_known[index])
          fail("bench sequencing", $sformatf("commit with shadow register %0d not written since reset", index));
      held_clear = int'({shadow[3][5:0], shadow[2], shadow[1], shadow[0]});
      held_tolerance = int'({shadow[5], shadow[4]});
      log_commit(held_clear, held_tolerance);
      commit_toggle = !commit_toggle;
    end else if (address == 8 && value[0]) begin
      bist_requests++;
      bist_start_time = $realtime;
    end
  endfunction

  function automatic logic [7:0] ring_register_read(int address, output bit known);
    known = 1'b1;
    if (address <= 5) begin
      known = shadow_known[address];
      return shadow[address];
    end
    if (address == 6)
      return {7'b0, commit_toggle};
    if (address == 9 || (address >= 16 && address <= 20))
      known = 1'b0;
    return 8'h00;
  endfunction

  // Ring driver and monitor
  typedef struct {
    logic [7:0] data;
    int gap;
  } ring_byte_t;

  typedef struct {
    longint due;
    logic [7:0] data;
    bit check;
    bit capture;
    bit first;
  } ring_expect_t;

  ring_byte_t ring_tx_queue [$];
  ring_expect_t ring_expect [$];
  logic [7:0] ring_read_values [$];
  longint ring_edge = 0;
  int ring_edges_awake = 0;
  int ring_edges_in_reset = 0;
  int ring_idle = 100;
  int ring_position = 0;
  logic [7:0] ring_hop = '0;
  logic [7:0] ring_control = '0;
  int ring_packets_taken = 0;
  int ring_packets_queued = 0;
  int ring_bytes_taken = 0;
  int ring_bytes_checked = 0;
  bit ring_probe_stray = 1'b0;
  bit ring_random_inputs = 1'b0;
  realtime ring_last_read_time = 0.0;
  realtime ring_commit_time = 0.0;

  function automatic void ring_take_byte(logic [7:0] value);
    ring_expect_t pending;
    bit known;
    pending.due = ring_edge + 2;
    pending.data = value;
    pending.check = 1'b1;
    pending.capture = 1'b0;
    pending.first = (ring_bytes_taken == 0);
    ring_bytes_taken++;
    case (ring_position)
      0: begin
        ring_hop = value;
        pending.data = value - 8'd1;
      end
      1: begin
        ring_control = value;
      end
      default: begin
        if (ring_hop == 8'd0) begin
          if (ring_control[7]) begin
            ring_register_write(int'(ring_control[6:0]), value);
            if (ring_control[6:0] == 7'h06)
              ring_commit_time = $realtime;
          end else begin
            pending.data = ring_register_read(int'(ring_control[6:0]), known);
            pending.check = known;
            pending.capture = 1'b1;
            ring_last_read_time = $realtime;
          end
        end
        ring_packets_taken++;
      end
    endcase
    ring_position = (ring_position + 1) % 3;
    ring_expect.push_back(pending);
  endfunction

  function automatic string first_text(bit first);
    if (first)
      return " (first byte after ring reset)";
    return "";
  endfunction

  function automatic void ring_check_output();
    ring_expect_t pending;
    if (ring_expect.size() > 0 && ring_expect[0].due == ring_edge) begin
      pending = ring_expect.pop_front();
      if (!ring_out_valid)
        fail("ring forwarding", $sformatf("byte %02h not forwarded two ring_clk cycles after it was taken%s",
             pending.data, first_text(pending.first)));
      else if (pending.check && ring_out_data !== pending.data)
        fail("ring forwarding", $sformatf("expected byte %02h, got %02h", pending.data, ring_out_data));
      else
        ring_bytes_checked++;
      if (pending.capture)
        ring_read_values.push_back(ring_out_valid ? ring_out_data : 8'hEE);
    end else if (ring_out_valid) begin
      fail("ring forwarding", $sformatf("unexpected byte %02h on ring_out", ring_out_data));
    end
  endfunction

  // Forget what a ring reset cut off
  function automatic void ring_forget();
    ring_expect.delete();
    ring_tx_queue.delete();
    ring_packets_queued = ring_packets_taken;
    ring_position = 0;
    ring_bytes_taken = 0;
  endfunction

  // A ring reset that falls and rises between two edges acts as one
  // released just after the first of them.
  bit ring_reset_between_edges = 1'b0;

  always @(negedge ring_rst_n)
    ring_reset_between_edges = 1'b1;

  always @(posedge ring_clk) begin
    ring_edge++;
    if (ring_random_inputs) begin
      ring_in_valid <= ready_chance(50);
      ring_in_data <= 8'(numbers.word());
    end else if (!ring_rst_n) begin
      if (ring_edges_in_reset == 0)
        ring_forget();
      if (ring_out_valid && checks_enabled)
        fail("ring in reset", "ring_out_valid is high during ring reset");
      ring_edges_in_reset++;
      ring_edges_awake = 0;
      ring_reset_between_edges = 1'b0;
      ring_idle = 100;
      ring_in_valid <= 1'b0;
    end else begin
      if (ring_reset_between_edges) begin
        ring_forget();
        ring_edges_awake = 0;
        ring_reset_between_edges = 1'b0;
        ring_idle = 100;
      end
      ring_edges_in_reset = 0;
      if (ring_edges_awake < 1000)
        ring_edges_awake++;

      // Bytes before the third edge after release are ignored
      if (ring_in_valid && ring_edges_awake >= 3 && checks_enabled)
        ring_take_byte(ring_in_data);
      if (checks_enabled)
        ring_check_output();

      // Drive the next byte
      if (ring_probe_stray && ring_edges_awake == 1) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= 8'hA5;
        ring_probe_stray = 1'b0;
      end else if (ring_edges_awake >= 2 && ring_tx_queue.size() > 0 && ring_idle >= ring_tx_queue[0].gap) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_tx_queue[0].data;
        void'(ring_tx_queue.pop_front());
        ring_idle = 0;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 8'h00;
        if (ring_idle < 100)
          ring_idle++;
      end
    end
  end

  // Ring transactions
  int ring_gap_limit = 0;

  task automatic ring_queue_bytes(logic [7:0] hop, logic [7:0] control, logic [7:0] data, int last_gap);
    ring_byte_t item;
    item.gap = numbers.range(0, ring_gap_limit);
    item.data = hop;
    ring_tx_queue.push_back(item);
    item.gap = numbers.range(0, ring_gap_limit);
    item.data = control;
    ring_tx_queue.push_back(item);
    item.gap = (last_gap < 0) ? numbers.range(0, ring_gap_limit) : last_gap;
    item.data = data;
    ring_tx_queue.push_back(item);
    ring_packets_queued++;
  endtask

  task automatic ring_queue_packet(logic [7:0] hop, logic [7:0] control, logic [7:0] data);
    ring_queue_bytes(hop, control, data, -1);
  endtask

  task automatic ring_wait_sent();
    int waited;
    waited = 0;
    while (ring_packets_taken < ring_packets_queued && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_packets_taken < ring_packets_queued)
      fail("ring", "packets were not sent");
  endtask

  task automatic ring_quiesce();
    int waited;
    ring_wait_sent();
    waited = 0;
    while (ring_expect.size() > 0 && waited < 10) begin
      @(negedge ring_clk);
      waited++;
    end
  endtask

  task automatic ring_write(int address, logic [7:0] value);
    ring_queue_packet(8'd0, {1'b1, 7'(address)}, value);
    ring_wait_sent();
  endtask

  task automatic ring_read(int address, output logic [7:0] value);
    int target;
    int waited;
    ring_quiesce();
    target = ring_read_values.size();
    ring_queue_packet(8'd0, {1'b0, 7'(address)}, 8'h00);
    waited = 0;
    while (ring_read_values.size() <= target && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_read_values.size() <= target) begin
      fail("ring read", $sformatf("no answer to a read of register %02h", address));
      value = 8'hEE;
    end else begin
      value = ring_read_values[target];
    end
  endtask

  task automatic ring_write_shadows(int clear, int tolerance);
    ring_queue_packet(8'd0, 8'h80, 8'(clear));
    ring_queue_packet(8'd0, 8'h81, 8'(clear >> 8));
    ring_queue_packet(8'd0, 8'h82, 8'(clear >> 16));
    ring_queue_packet(8'd0, 8'h83, 8'((clear >> 24) & 8'h3F));
    ring_queue_packet(8'd0, 8'h84, 8'(tolerance));
    ring_queue_packet(8'd0, 8'h85, 8'(tolerance >> 8));
  endtask

  task automatic ring_configure(int clear, int tolerance);
    ring_write_shadows(clear, tolerance);
    ring_queue_packet(8'd0, 8'h86, 8'(numbers.range(0, 255)));
    ring_wait_sent();
  endtask

  task automatic ring_check_register(int address, int expected, string what);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== 8'(expected))
      fail("ring register", $sformatf("%s: register %02h reads %02h, expected %02h", what, address, value,
           8'(expected)));
  endtask

  // Registers after a ring reset
  task automatic ring_check_after_reset(string what);
    bit known;
    logic [7:0] value;
    for (int address = 0; address <= 8; address++) begin
      if (address == 7)
        continue;
      value = ring_register_read(address, known);
      ring_check_register(address, int'(value), what);
    end
    for (int address = 9; address <= 20; address++) begin
      if (address > 9 && address < 16)
        continue;
      ring_check_register(address, 0, what);
    end
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(int count, int limit, string what);
    int waited;
    waited = 0;
    while (accepted_beats < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (accepted_beats < count)
      fail("progress", $sformatf("%s: %0d of %0d beats accepted after %0d cycles", what, accepted_beats,
           count, limit));
  endtask

  task automatic wait_stream_words(int count, int limit, string what);
    int waited;
    waited = 0;
    while (stream_words < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (stream_words < count)
      fail("progress", $sformatf("%s: %0d of %0d stream words after %0d cycles", what, stream_words,
           count, limit));
  endtask

  task automatic wait_tiles_closed(int count, int limit);
    int waited;
    waited = 0;
    while (tiles_closed < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (tiles_closed < count)
      fail("progress", $sformatf("tile end %0d not accepted after %0d cycles", count, limit));
  endtask

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while ((beat_queue.size() > 0 || stream_queue.size() > 0 || tile_open) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (beat_queue.size() > 0 || stream_queue.size() > 0 || tile_open)
      fail("progress", $sformatf("%s: %0d beats and %0d stream words outstanding after %0d cycles", what,
           beat_queue.size(), stream_queue.size(), limit));
  endtask

  // Core reset as the ring half sees it. The synchronizer's own flop is low
  // from the fall of rst_n to the second clk edge after its rise, in test
  // mode too, and the ring half sees the reset only if a ring_clk edge
  // samples that flop low.
  bit core_sync_low = 1'b0;
  int core_sync_edges = 0;
  bit ring_saw_core_reset = 1'b0;
  int reset_count = 0;

  always @(negedge rst_n) begin
    core_sync_low = 1'b1;
    core_sync_edges = 0;
    ring_saw_core_reset = 1'b0;
    reset_count++;
  end

  always @(posedge clk) begin
    if (rst_n && core_sync_low) begin
      core_sync_edges++;
      if (core_sync_edges == 2)
        core_sync_low = 1'b0;
    end
  end

  always @(posedge ring_clk)
    if (core_sync_low)
      ring_saw_core_reset = 1'b1;

  // Configuration after a core reset. A reset that the ring half saw is
  // answered with a reload of the held configuration, and one that it missed
  // leaves clear color and tolerance at 0 until the next commit.
  task automatic model_core_release();
    commit_t entry;
    int number;
    number = reset_count;
    while (core_sync_low && rst_n && reset_count == number)
      @(posedge clk);
    if (reset_count != number || !rst_n)
      return;
    if (ring_saw_core_reset) begin
      entry.at = boundary_time - boundary_margin;
      entry.clear = held_clear;
      entry.tolerance = held_tolerance;
    end else begin
      entry.at = boundary_time;
      entry.clear = 0;
      entry.tolerance = 0;
      boundary_margin = 0.0;
      note("core reset missed by the ring half: clear color and tolerance 0 until the next commit");
    end
    commit_log.push_back(entry);
  endtask

  // Cycles from the rise of rst_n to the rise of frag_ready
  int ready_delay = RESET_TO_READY;
  int ready_checks = 0;

  task automatic watch_ready(int number, int expected, int release_cycle);
    while (!frag_ready && reset_count == number && cycle - release_cycle <= expected + 20)
      @(negedge clk);
    if (reset_count != number || !checks_enabled)
      return;
    ready_checks++;
    if (!frag_ready)
      fail("reset to frag_ready", $sformatf("frag_ready still low %0d cycles after rst_n rose, expected at %0d",
           cycle - release_cycle, expected));
    else if (cycle - release_cycle != expected)
      fail("reset to frag_ready", $sformatf("frag_ready rose %0d cycles after rst_n, expected %0d",
           cycle - release_cycle, expected));
  endtask

  // Resets
  function automatic void model_core_reset();
    model.clear();
    tile_open = 1'b0;
    open_awaited = 1'b0;
    open_rise_cycles.delete();
    stream_behind = 1'b0;
    last_end_valid = 1'b0;
    stream_queue.delete();
    stream_reset_seen = 1'b1;
  endfunction

  // Shadow registers reload the held configuration
  function automatic void model_ring_reset();
    logic [29:0] clear;
    logic [15:0] tolerance;
    clear = 30'(held_clear);
    tolerance = 16'(held_tolerance);
    shadow[0] = clear[7:0];
    shadow[1] = clear[15:8];
    shadow[2] = clear[23:16];
    shadow[3] = {2'b00, clear[29:24]};
    shadow[4] = tolerance[7:0];
    shadow[5] = tolerance[15:8];
    for (int index = 0; index < 6; index++)
      shadow_known[index] = 1'b1;
  endfunction

  function automatic void model_both_reset();
    commit_toggle = 1'b0;
    held_clear = 0;
    held_tolerance = 0;
    log_commit(0, 0);
    model_ring_reset();
  endfunction

  task automatic core_phase();
    @(posedge clk);
    #(clk_period * (0.05 + 0.4 * numbers.range(0, 99) / 100.0));
  endtask

  task automatic ring_phase();
    @(posedge ring_clk);
    #(1.13 + numbers.range(0, 7));
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    model_core_reset();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_follow();
  endtask

  task automatic core_release_follow();
    int number;
    int expected;
    int release_cycle;
    boundary_time = $realtime;
    boundary_margin = CROSSING_NS;
    number = reset_count;
    expected = ready_delay;
    release_cycle = cycle;
    fork
      model_core_release();
      watch_ready(number, expected, release_cycle);
    join_none
  endtask

  // In test mode the reset ports change only while scan_en is high, in a
  // pulse just after a clk edge that holds no edge of either clock.
  task automatic test_reset_ports(logic core, logic ring);
    @(posedge clk);
    #(0.1);
    scan_en = 1'b1;
    #(0.02);
    rst_n = core;
    ring_rst_n = ring;
    #(0.02);
    scan_en = 1'b0;
  endtask

  // Core reset shorter than its minimum, low across a given number of clk
  // rising edges and falling a little after a ring_clk edge
  task automatic core_reset_short(int edges, string what);
    real length;
    @(posedge ring_clk);
    #(1.0);
    @(posedge clk);
    #(0.25 * clk_period);
    length = (edges + 0.5) * clk_period - 0.25 * clk_period + 0.05 * numbers.range(-3, 3) * clk_period;
    core_reset_assert();
    #(length);
    core_reset_release();
    trim_beats();
    wait_cycles(3);
    note($sformatf("%s: rst_n low for %0.2f ns across %0d clk edges, %s by the ring half", what, length, edges,
         ring_saw_core_reset ? "seen" : "missed"));
  endtask

  // Ring reset between two ring_clk edges, then a packet from the first cycle
  // that takes it
  task automatic ring_reset_short(string what);
    real length;
    @(posedge ring_clk);
    #(1.13 + numbers.range(0, 3));
    length = 0.5 + numbers.range(0, 4);
    ring_rst_n = 1'b0;
    model_ring_reset();
    #(length);
    ring_probe_stray = 1'b1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #(1.0);
    ring_queue_packet(8'd0, 8'h80, 8'(numbers.range(0, 255)));
    ring_wait_sent();
    note($sformatf("%s: ring_rst_n low for %0.2f ns between two ring_clk edges", what, length));
  endtask

  task automatic ring_reset_release();
    ring_probe_stray = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // Core reset with a beat on the port
  task automatic core_reset_pulse(string what);
    core_phase();
    if (!frag_valid)
      fail("bench sequencing", $sformatf("%s: no beat offered when rst_n asserts", what));
    core_reset_assert();
    #(CORE_RESET_NS);
    core_reset_release();
    trim_beats();
    note($sformatf("%s: rst_n low for %0.1f ns with a beat offered", what, CORE_RESET_NS));
  endtask

  // Ring reset, then a packet from the first ring_clk cycle that takes it
  task automatic ring_reset_pulse(string what);
    ring_phase();
    ring_rst_n = 1'b0;
    model_ring_reset();
    #(RING_RESET_NS);
    ring_queue_packet(8'd0, 8'h80, 8'(numbers.range(0, 255)));
    ring_reset_release();
    ring_wait_sent();
    note($sformatf("%s: ring_rst_n low for %0.1f ns", what, RING_RESET_NS));
  endtask

  task automatic power_on(int clear, int tolerance);
    logic [7:0] first;
    checks_enabled = 1'b1;
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_core_reset();
    model_both_reset();
    #(60.0 + numbers.range(0, 20));

    // First packet in the first cycle after the ring reset ends
    first = 8'(numbers.range(0, 255));
    ring_queue_packet(8'd0, 8'h80, first);
    ring_reset_release();
    ring_wait_sent();
    ring_check_register(0, int'(first), "packet sent in the first cycle after ring reset");
    if (test_name == "resets" || test_name == "ring_config")
      ring_check_after_reset("registers after both resets");
    else
      ring_check_register(9, 0, "BIST state after both resets");

    // Configure while the core is held in reset
    ring_configure(clear, tolerance);
    #(CROSSING_NS + numbers.range(5, 30));
    core_reset_release();
    note($sformatf("power on: clear color %08h, tolerance %0d", clear, tolerance));
  endtask

  // Stimulus
  function automatic int random_tolerance();
    case (numbers.range(0, 5))
      0: return 0;
      1: return 20;
      2: return 200;
      3: return 2000;
      4: return 20000;
      default: return 65535;
    endcase
  endfunction

  task automatic queue_beat(logic [511:0] data, int tile);
    beat_t beat;
    beat.data = data;
    beat.tile = tile;
    beat_queue.push_back(beat);
  endtask

  task automatic queue_quad_tile(int beats, int tile);
    for (int index = 0; index < beats; index++)
      queue_beat(stimulus.quad_beat(numbers.range(0, 255), 0, DEPTH_LIMIT), tile);
    queue_beat(tile_end_beat(), tile);
  endtask

  // Probe tile: clear color everywhere, pairs at quads 0 to 4 that tell tolerances apart
  task automatic queue_probe_tile();
    int deltas [5];
    int saved_low;
    int saved_high;
    deltas[0] = 5;
    deltas[1] = 50;
    deltas[2] = 500;
    deltas[3] = 5000;
    deltas[4] = 50000;
    saved_low = stimulus.coverage_low;
    saved_high = stimulus.coverage_high;
    stimulus.coverage_low = 4;
    stimulus.coverage_high = 12;
    for (int quad = 0; quad < 5; quad++)
      queue_beat(stimulus.quad_beat(quad, 100000, 100000), -1);
    for (int quad = 0; quad < 5; quad++)
      queue_beat(stimulus.quad_beat(quad, 100000 + deltas[quad], 100000 + deltas[quad]), -1);
    queue_beat(tile_end_beat(), -1);
    stimulus.coverage_low = saved_low;
    stimulus.coverage_high = saved_high;
  endtask

  task automatic probe_and_check(string what, int words);
    int target;
    target = stream_words + words;
    queue_probe_tile();
    wait_stream_words(target, 3000, what);
    note($sformatf("%s: %0d stream words of a probe tile checked", what, words));
  endtask

  // Power virus, with coverage 1 to 32 so that no lane is a helper lane
  task automatic run_workload();
    int tiles;
    int span;
    if (!$value$plusargs("tiles=%d", tiles))
      tiles = 20;
    stimulus.coverage_low = 1;
    stimulus.coverage_high = FULL_COVERAGE;
    power_on(numbers.color(), 4096);
    measure_open_lead = 1'b1;
    for (int tile = 0; tile < tiles; tile++)
      queue_quad_tile(256, tile);
    for (int tile = 0; tile < tiles; tile++) begin
      wait_accepted((tile + 1) * 257, 2000, $sformatf("tile %0d", tile));
      note($sformatf("workload: tile %0d of %0d accepted, %0d stall cycles, turnaround up to %0d", tile + 1, tiles,
           total_stalls, max_turnaround));
    end
    wait_idle(3000, "workload drain");
    if (open_lead_checks != tiles)
      fail("open lead", $sformatf("%0d of %0d tiles checked", open_lead_checks, tiles));
    note($sformatf("workload: word 0 of %0d tiles came %0d cycles after frag_ready rose", open_lead_checks,
         OPEN_TO_FIRST_WORD));

    // Activity for power
    span = tile_log[tile_log.size() - 1].end_cycle - tile_log[0].first_cycle;
    note($sformatf("workload: %0d fragments in %0d beats, %0d helper lanes, mean coverage %0.2f, %0.3f fragments a cycle over %0d cycles",
         accepted_fragments, accepted_beats, helper_lanes, real'(coverage_sum) / real'(accepted_fragments),
         real'(accepted_fragments) / real'(span), span));
    $display("FIGURE turnaround_cycles %0d", max_turnaround);
    $display("FIGURE accumulate_stall_cycles %0d", total_stalls);
  endtask

  // Same pixel 1 to 4 beats apart
  task automatic queue_distance_segment(int distance, bit alternate, int first_quad, int hits, int tile);
    int quads [4];
    int level_base;
    int level;
    for (int hot = 0; hot < distance; hot++)
      quads[hot] = alternate ? first_quad + 2 * hot + (hot & 1) : first_quad + 2 * hot;
    case (numbers.range(0, 3))
      0: level_base = 0;
      1: level_base = DEPTH_LIMIT - 5 * 200 - 20;
      default: level_base = numbers.range(1000, 8000000);
    endcase
    for (int beat = 0; beat < hits * distance; beat++) begin
      level = numbers.range(0, 5);
      queue_beat(stimulus.quad_beat(quads[beat % distance], level_base + level * 200, level_base + level * 200 + 20), tile);
    end
  endtask

  task automatic run_pixel_distance();
    int segment;
    int order [8];
    int swap;
    int pick;
    int quad;
    int tolerance;
    logic [511:0] later [$];
    stimulus.coverage_low = 0;
    stimulus.coverage_high = 40;
    tolerance = 40;
    power_on(numbers.color(), tolerance);
    for (int tile = 0; tile < 3; tile++) begin
      for (int index = 0; index < 8; index++)
        order[index] = index;
      for (int index = 7; index > 0; index--) begin
        pick = numbers.range(0, index);
        swap = order[index];
        order[index] = order[pick];
        order[pick] = swap;
      end

      // First quad meets the last clearing write of the tile before
      for (int beat = 0; beat < 3; beat++)
        queue_beat(stimulus.quad_beat(255, 0, 200), tile);
      quad = 0;
      for (int index = 0; index < 8; index++) begin
        segment = order[index];
        queue_distance_segment(segment % 4 + 1, segment >= 4, quad, 10, tile);
        quad = quad + 12;
      end
      for (int beat = 0; beat < 3; beat++)
        queue_beat(stimulus.quad_beat(255, 0, 200), tile);
      queue_beat(tile_end_beat(), tile);
    end
    wait_idle(6000, "pixel distance");
    for (int distance = 1; distance <= 4; distance++) begin
      note($sformatf("distance %0d: merge %0d insert %0d evict %0d drop %0d", distance,
           distance_count[OUTCOME_MERGE][distance], distance_count[OUTCOME_INSERT][distance],
           distance_count[OUTCOME_EVICT][distance], distance_count[OUTCOME_DROP][distance]));
      for (int outcome = OUTCOME_MERGE; outcome <= OUTCOME_DROP; outcome++)
        if (distance_count[outcome][distance] == 0)
          fail("stimulus", $sformatf("no %s at distance %0d", outcome_name(outcome), distance));
    end

    // Queue a fourth tile of runs that reach depth 0
    for (int index = 0; index < 16; index++)
      queue_zero_reach_run(17 * index, tolerance, 3, later);
    foreach (later[index])
      queue_beat(later[index], 3);
    queue_beat(tile_end_beat(), 3);
    wait_idle(3000, "runs that reach depth 0");
    note($sformatf("runs that reach depth 0: %0d quads, %0d stream words so far", later.size(), stream_words));
  endtask

  task automatic run_collisions();
    int pool [];
    power_on(numbers.color(), 30);
    measure_split = 1'b1;
    pool = new [40];
    for (int tile = 0; tile < 4; tile++) begin
      foreach (pool[index])
        pool[index] = numbers.range(0, 1023);
      for (int beat = 0; beat < 200; beat++)
        queue_beat(stimulus.pool_beat(pool, (numbers.range(0, 1) == 1) ? 0 : numbers.range(0, DEPTH_LIMIT - 400)), tile);
      queue_beat(tile_end_beat(), tile);
    end
    wait_idle(8000, "collisions");
    note($sformatf("collisions: %0d beats, split rule gives %0d cycles (%0.3f a beat), measured %0d",
         split_beats, split_expected, real'(split_expected) / real'(split_beats), split_measured));
  endtask

  // Helper lanes take coverage 33 to 63 in turn, so that every value occurs
  int helper_cursor = 62;

  function automatic int next_helper_coverage();
    helper_cursor = (helper_cursor >= 63) ? 33 : helper_cursor + 1;
    return helper_cursor;
  endfunction

  function automatic logic [127:0] quad_lane(int quad, int owner, int depth, int coverage);
    return fragment_lane(2 * (quad % 16) + (owner & 1), 2 * (quad / 16) + (owner >> 1), depth, coverage,
                         numbers.color());
  endfunction

  // A helper lane lies within the tolerance of the surface or in front of
  // it, where a coverage above 0 would show.
  function automatic logic [127:0] helper_lane(int quad, int owner, int depth);
    int place;
    place = numbers.chance(50) ? depth + numbers.range(0, 150) : depth - numbers.range(600, 1500);
    return quad_lane(quad, owner, place, next_helper_coverage());
  endfunction

  function automatic logic [127:0] surface_lane(int quad, int owner, int depth);
    return quad_lane(quad, owner, depth + numbers.range(0, 150), numbers.range(1, FULL_COVERAGE));
  endfunction

  function automatic void shuffle_four(ref int order [4]);
    int pick;
    int swap;
    for (int index = 0; index < 4; index++)
      order[index] = index;
    for (int index = 3; index > 0; index--) begin
      pick = numbers.range(0, index);
      swap = order[index];
      order[index] = order[pick];
      order[pick] = swap;
    end
  endfunction

  // Whole quad in random lane order with a given number of helper lanes
  function automatic logic [511:0] helper_quad(int quad, int depth, int helpers);
    logic [511:0] beat;
    int order [4];
    int chosen [4];
    shuffle_four(order);
    shuffle_four(chosen);
    for (int lane = 0; lane < 4; lane++) begin
      if (chosen[order[lane]] < helpers)
        beat[128 * lane +: 128] = helper_lane(quad, order[lane], depth);
      else
        beat[128 * lane +: 128] = surface_lane(quad, order[lane], depth);
    end
    return beat;
  endfunction

  // Two owners of one quad, each with a fragment and a helper lane for its
  // pixel, or one pixel in every lane, in random lane order
  function automatic logic [511:0] helper_pair_beat(int quad, int depth);
    logic [127:0] lanes [4];
    logic [511:0] beat;
    int order [4];
    int owner;
    int other;
    owner = numbers.range(0, 3);
    other = numbers.chance(30) ? owner : (owner + numbers.range(1, 3)) % 4;
    lanes[0] = surface_lane(quad, owner, depth);
    lanes[1] = helper_lane(quad, owner, depth);
    lanes[2] = numbers.chance(50) ? surface_lane(quad, other, depth) : helper_lane(quad, other, depth);
    lanes[3] = helper_lane(quad, other, depth);
    shuffle_four(order);
    for (int lane = 0; lane < 4; lane++)
      beat[128 * lane +: 128] = lanes[order[lane]];
    return beat;
  endfunction

  // Random owners from a few pixels, so that lanes share owners and pixels
  function automatic logic [511:0] helper_pool_beat(int pool [8], int depth);
    logic [511:0] beat;
    int pixel;
    int quad;
    for (int lane = 0; lane < 4; lane++) begin
      pixel = pool[numbers.range(0, 7)];
      quad = pixel_local(pixel % 32, pixel / 32);
      if (numbers.chance(40))
        beat[128 * lane +: 128] = helper_lane(quad, pixel_owner(pixel % 32, pixel / 32), depth);
      else
        beat[128 * lane +: 128] = surface_lane(quad, pixel_owner(pixel % 32, pixel / 32), depth);
    end
    return beat;
  endfunction

  // Fragments and helper lanes of one quad 1 to 4 cycles apart, with whole
  // quads between in the same bank or the other one
  task automatic queue_helper_distances(int distance, bit other_bank, int quad, int tile);
    int depth;
    int filler;
    depth = numbers.range(2000, DEPTH_LIMIT - 2000);
    for (int step = 0; step < 5; step++) begin
      if (step > 0) begin
        for (int gap = 0; gap < distance - 1; gap++) begin
          filler = (quad + 2 * (gap + 1) + (other_bank ? 1 : 0)) % 255;
          queue_beat(helper_quad(filler, numbers.range(2000, DEPTH_LIMIT - 2000), numbers.range(0, 4)), tile);
        end
      end
      queue_beat(helper_quad(quad, depth, (step % 2 == 1) ? 4 : 0), tile);
    end
  endtask

  // Full pixels, then helper lanes within the tolerance of an entry, behind
  // every entry or in front of them, then a fragment that evicts or drops
  task automatic queue_helper_full(int quad, int tile);
    int depth;
    depth = numbers.range(2000, DEPTH_LIMIT - 8000);
    for (int entry = 0; entry < ENTRIES; entry++)
      queue_beat(helper_quad(quad, depth + 1000 * entry, 0), tile);
    queue_beat(helper_quad(quad, depth + 1000 * numbers.range(0, ENTRIES), 4), tile);
    queue_beat(helper_quad(quad, depth + 1000 * numbers.range(0, ENTRIES), 4), tile);
    queue_beat(helper_quad(quad, depth + 1000 * ENTRIES + 500, 0), tile);
  endtask

  // One tile: quad 255 at both ends, bypass distances, full pixels, pixel
  // pairs and pools
  task automatic queue_helper_tile(int tile);
    int pool [8];
    int depth;
    queue_beat(helper_quad(255, numbers.range(2000, 100000), 2), tile);
    queue_beat(helper_quad(255, numbers.range(2000, 100000), 0), tile);
    for (int distance = 1; distance <= 4; distance++)
      for (int bank = 0; bank < 2; bank++)
        queue_helper_distances(distance, bank == 1, 8 * distance + 40 * bank + 2 * numbers.range(0, 3), tile);
    for (int quad = 90; quad < 96; quad++)
      queue_helper_full(quad, tile);
    for (int beat = 0; beat < 24; beat++)
      queue_beat(helper_pair_beat(numbers.range(100, 254), numbers.range(2000, 100000)), tile);
    foreach (pool[index])
      pool[index] = numbers.range(0, 1023);
    depth = numbers.range(2000, DEPTH_LIMIT - 2000);
    for (int beat = 0; beat < 32; beat++)
      queue_beat(helper_pool_beat(pool, depth), tile);
    queue_beat(helper_quad(255, numbers.range(2000, 100000), 2), tile);
    queue_beat(tile_end_beat(), tile);
  endtask

  function automatic void check_helper_count(int count, string what);
    if (count == 0)
      fail("stimulus", $sformatf("no helper lane %s", what));
  endfunction

  // Helper lanes among fragments, checked against the model and the split rule
  task automatic run_helper_lanes();
    logic [7:0] state;
    int running_reads;
    realtime last_running;
    int bist_tile;
    int base;
    int held;
    power_on(numbers.color(), 200);
    measure_split = 1'b1;
    helper_probe = 1'b1;

    // Tiles back to back, the crossbar's cycles checked beat by beat
    for (int tile = 0; tile < 3; tile++)
      queue_helper_tile(tile);
    wait_tiles_closed(3, 6000);
    note($sformatf("helper lanes: 3 tiles accepted, %0d helper lanes so far", helper_lanes));

    // Memory test requested while a tile is open
    base = accepted_beats;
    queue_helper_tile(3);
    queue_helper_tile(4);
    wait_accepted(base + 60, 2000, "memory test request point");
    bist_tile = tile_number;
    ring_write(8, 8'h01);
    note($sformatf("helper lanes: memory test requested during tile %0d", bist_tile));
    bist_wait(8'h02, 40000, state, running_reads, last_running);
    if (running_reads == 0)
      fail("BIST state", "never read as running");
    for (int partition = 0; partition < 4; partition++)
      ring_check_register(16 + partition, 0, $sformatf("failures of partition %0d", partition));
    ring_check_register(20, 0, "failures of the tile buffers");
    wait_idle(6000, "tiles around the memory test");
    if (helper_in_tile[bist_tile] == 0 || helper_in_tile[bist_tile + 1] == 0)
      fail("stimulus", "no helper lane in the tiles before and after the memory test");

    // Stream stopped while a tile resolves, so the next tiles stall
    measure_split = 1'b0;
    for (int tile = 5; tile < 8; tile++)
      queue_helper_tile(tile);
    wait_tiles_closed(tiles_closed + 1, 6000);
    tready_hold_low = 1'b1;
    held = 0;
    for (int step = 0; step < 1500; step++) begin
      @(negedge clk);
      if (frag_valid && !frag_ready)
        held++;
    end
    tready_hold_low = 1'b0;
    note($sformatf("helper lanes: m_axis_tready low for 1500 cycles, a beat waited in %0d of them", held));
    if (held == 0)
      fail("stimulus", "the fragment port never waited while m_axis_tready was low");
    tready_percent = 60;
    wait_idle(8000, "tiles after the stream stopped");
    tready_percent = 100;

    // Every place that a helper lane must reach
    note($sformatf("helper lanes: %0d of %0d fragments, in lanes 0 to 3: %0d %0d %0d %0d", helper_lanes,
         accepted_fragments, helper_by_lane[0], helper_by_lane[1], helper_by_lane[2], helper_by_lane[3]));
    note($sformatf("helper lanes 1 to 4 cycles after a fragment of their pixel: %0d %0d %0d %0d",
         helper_after_fragment[1], helper_after_fragment[2], helper_after_fragment[3], helper_after_fragment[4]));
    note($sformatf("fragments 1 to 4 cycles after a helper lane of their pixel: %0d %0d %0d %0d",
         fragment_after_helper[1], fragment_after_helper[2], fragment_after_helper[3], fragment_after_helper[4]));
    note($sformatf("beats with a helper lane: %0d beside a fragment of its pixel, %0d split, %0d before and %0d after a marker",
         helper_same_pixel_beats, helper_split_beats, helper_before_marker, helper_after_marker));
    note($sformatf("helper lanes within the tolerance of an entry: %0d, on a full pixel: %0d", helper_on_match,
         helper_full_pixel));
    note($sformatf("helper lanes with m_axis_tready held low: %0d; %0d tiles probed, where helper lanes at coverage 32 would change %0d words and at coverage[4:0] %0d",
         helper_tready_low, helper_tiles_probed, clamp_words, low_bits_words));
    for (int lane = 0; lane < 4; lane++)
      check_helper_count(helper_by_lane[lane], $sformatf("in lane %0d", lane));
    for (int coverage = FULL_COVERAGE + 1; coverage < 64; coverage++)
      check_helper_count(helper_by_value[coverage], $sformatf("with coverage %0d", coverage));
    for (int distance = 1; distance <= 4; distance++) begin
      check_helper_count(helper_after_fragment[distance], $sformatf("%0d cycles after a fragment of its pixel", distance));
      check_helper_count(fragment_after_helper[distance], $sformatf("%0d cycles before a fragment of its pixel", distance));
    end
    check_helper_count(helper_same_pixel_beats, "beside a fragment of its pixel in one beat");
    check_helper_count(helper_split_beats, "in a beat of several cycles");
    check_helper_count(helper_before_marker, "just before a marker");
    check_helper_count(helper_after_marker, "just after a marker");
    check_helper_count(helper_tready_low, "while m_axis_tready is held low");
    check_helper_count(helper_on_match, "within the tolerance of an entry");
    check_helper_count(helper_full_pixel, "on a full pixel");
  endtask

  // Tie breaks one cycle behind
  localparam int FAR_COLOR = 30'h20080200;

  string expected_history [int];

  function automatic logic [511:0] quad_fields(int quad, int base [4], int offset, int coverage [4], int color [4]);
    logic [511:0] beat;
    for (int owner = 0; owner < 4; owner++)
      beat[128 * owner +: 128] = fragment_lane(2 * (quad % 16) + (owner & 1), 2 * (quad / 16) + (owner >> 1),
                                               base[owner] + offset, coverage[owner], color[owner]);
    return beat;
  endfunction

  task automatic queue_empty_beats(int count, int tile);
    for (int index = 0; index < count; index++)
      queue_beat('0, tile);
  endtask

  task automatic expect_history(int quad, string history);
    for (int owner = 0; owner < 4; owner++)
      expected_history[pixel_index(2 * (quad % 16) + (owner & 1), 2 * (quad / 16) + (owner >> 1))] = history;
  endtask

  // Evict, evict, merge and evict in consecutive cycles. The second eviction
  // must order the first one's new depth, and the merge then ties on it.
  task automatic queue_evict_chain(int quad, int tile);
    int base [4];
    int low [4];
    int middle [4];
    int high [4];
    int coverage [4];
    int color [4];
    int gap;
    foreach (base[owner]) begin
      base[owner] = numbers.range(0, DEPTH_LIMIT - 1000);
      low[owner] = numbers.range(2, 5);
      middle[owner] = low[owner] + numbers.range(1, 4);
      high[owner] = middle[owner] + numbers.range(2, 5);
    end

    // Slots 0 and 1 weak and deep
    foreach (color[owner])
      color[owner] = numbers.color();
    queue_beat(quad_fields(quad, base, 400, low, color), tile);
    queue_beat(quad_fields(quad, base, 300, low, color), tile);
    queue_beat(quad_fields(quad, base, 200, high, color), tile);
    queue_beat(quad_fields(quad, base, 100, high, color), tile);
    gap = 4;
    queue_empty_beats(gap, tile);

    // Evict slot 0, then slot 1 in a color far from it
    queue_beat(quad_fields(quad, base, 50, middle, color), tile);
    foreach (color[owner])
      color[owner] = color[owner] ^ FAR_COLOR;
    queue_beat(quad_fields(quad, base, 60, low, color), tile);

    // Raise slot 1 to the coverage of slot 0, then evict the deeper one
    foreach (coverage[owner])
      coverage[owner] = middle[owner] - low[owner];
    queue_beat(quad_fields(quad, base, 60, coverage, color), tile);
    foreach (coverage[owner]) begin
      coverage[owner] = middle[owner] + 1;
      color[owner] = numbers.color();
    end
    queue_beat(quad_fields(quad, base, 70, coverage, color), tile);
    expect_history(quad, $sformatf("i9i1i1i1e%0de1m1e1", gap + 1));
  endtask

  // A merge into slot 3 ties with slot 2 on coverage, and the next cycle
  // evicts the deeper of the two.
  task automatic queue_merge_tie(int quad, int tile);
    int base [4];
    int tie [4];
    int part [4];
    int solid [4];
    int coverage [4];
    int color [4];
    int kept [4];
    int gap;
    foreach (base[owner]) begin
      base[owner] = numbers.range(0, DEPTH_LIMIT - 1000);
      tie[owner] = numbers.range(3, 6);
      part[owner] = numbers.range(1, tie[owner] - 1);
      solid[owner] = tie[owner] + numbers.range(1, 4);
      kept[owner] = numbers.color();
    end

    // Slot 2 deeper than slot 3 and far from it in color
    foreach (color[owner])
      color[owner] = numbers.color();
    queue_beat(quad_fields(quad, base, 100, solid, color), tile);
    queue_beat(quad_fields(quad, base, 200, solid, color), tile);
    foreach (color[owner])
      color[owner] = kept[owner] ^ FAR_COLOR;
    queue_beat(quad_fields(quad, base, 500, tie, color), tile);
    foreach (coverage[owner])
      coverage[owner] = tie[owner] - part[owner];
    queue_beat(quad_fields(quad, base, 300, coverage, kept), tile);
    gap = numbers.range(1, 4);
    queue_empty_beats(gap, tile);

    // Merge, then evict one cycle behind
    queue_beat(quad_fields(quad, base, 300, part, kept), tile);
    foreach (color[owner])
      color[owner] = numbers.color();
    queue_beat(quad_fields(quad, base, 50, tie, color), tile);
    expect_history(quad, $sformatf("i9i1i1i1m%0de1", gap + 1));
  endtask

  // A merge and then a fragment one cycle behind it, nearer than every entry.
  // The fragment evicts the weakest entry, which is the merged one at equal
  // coverage (MERGE_CAPTURED, MERGE_LOOPED), or an entry that the merge keeps
  // (MERGE_KEPT). Outside MERGE_KEPT a nearer entry ties with the merged one
  // on coverage, so the eviction depends on their registered depth order.
  localparam int MERGE_CAPTURED = 0;
  localparam int MERGE_LOOPED = 1;
  localparam int MERGE_KEPT = 2;

  task automatic queue_merge_evict(int quad, int tile, int mode);
    int base [4];
    int target [4];
    int merged [4];
    int first [4];
    int second [4];
    int last [4];
    int depth [4];
    int coverage [4];
    int color [4];
    int gap;

    // Pick the weakest slot and the coverages of every pixel
    foreach (base[owner]) begin
      base[owner] = numbers.range(0, DEPTH_LIMIT - 1000);
      target[owner] = (quad + owner) % ENTRIES;
      first[owner] = (mode == MERGE_LOOPED) ? numbers.range(1, 3) : 0;
      second[owner] = numbers.range(1, 3);
      if (mode == MERGE_KEPT) begin
        last[owner] = numbers.range(17, FULL_COVERAGE);
        merged[owner] = numbers.range(last[owner] - 16, last[owner] - 1);
      end else begin
        merged[owner] = 8 * numbers.range(1, 3) + numbers.range(0, 3);
        last[owner] = merged[owner];
      end
    end

    // Fill the slots, the weakest deepest and its tie nearest
    for (int slot = 0; slot < ENTRIES; slot++) begin
      foreach (depth[owner]) begin
        color[owner] = numbers.color();
        if (slot == target[owner]) begin
          depth[owner] = base[owner] + 500;
          coverage[owner] = (mode == MERGE_KEPT) ? merged[owner] : merged[owner] - first[owner] - second[owner];
        end else if (slot == (target[owner] + 1) % ENTRIES && mode != MERGE_KEPT) begin
          depth[owner] = base[owner] + 100;
          coverage[owner] = merged[owner];
        end else begin
          depth[owner] = base[owner] + 200 + 50 * slot;
          coverage[owner] = numbers.range(last[owner], FULL_COVERAGE);
        end
      end
      queue_beat(quad_fields(quad, depth, 0, coverage, color), tile);
    end
    gap = numbers.range(1, 3);
    queue_empty_beats(gap, tile);

    // Merge once or twice, then evict one cycle behind
    foreach (depth[owner]) begin
      if (mode == MERGE_KEPT)
        depth[owner] = base[owner] + 200 + 50 * ((target[owner] + 2) % ENTRIES);
      else
        depth[owner] = base[owner] + 500;
    end
    if (mode == MERGE_LOOPED) begin
      foreach (color[owner])
        color[owner] = numbers.color();
      queue_beat(quad_fields(quad, depth, 0, first, color), tile);
    end
    foreach (color[owner])
      color[owner] = numbers.color();
    queue_beat(quad_fields(quad, depth, 0, second, color), tile);
    foreach (depth[owner]) begin
      depth[owner] = base[owner] + 50;
      color[owner] = color[owner] ^ FAR_COLOR;
    end
    queue_beat(quad_fields(quad, depth, 0, last, color), tile);
    if (mode == MERGE_LOOPED)
      expect_history(quad, $sformatf("i9i1i1i1m%0dm1e1", gap + 1));
    else
      expect_history(quad, $sformatf("i9i1i1i1m%0de1", gap + 1));
  endtask

  // Three fragments one cycle apart fill slots 0 and 1, and the third one's
  // range reaches down to depth 0, where the free slots 2 and 3 read as zero.
  // A later fragment lies within T of the third but not of depth 0, so it
  // merges only if the third was inserted at its own depth.
  task automatic queue_zero_reach_run(int quad, int tolerance, int tile, ref logic [511:0] later [$]);
    int depth [4];
    int coverage [4];
    int color [4];
    int near [4];
    int first_color [4];

    // Fill slots 0 and 1 far from depth 0 and from each other
    foreach (depth[owner]) begin
      depth[owner] = numbers.range(tolerance + 1000, DEPTH_LIMIT - 4 * tolerance - 1000);
      coverage[owner] = numbers.range(1, FULL_COVERAGE);
      color[owner] = numbers.color();
    end
    queue_beat(quad_fields(quad, depth, 0, coverage, color), tile);
    foreach (depth[owner]) begin
      depth[owner] = depth[owner] + 2 * tolerance + numbers.range(1, 500);
      coverage[owner] = numbers.range(1, FULL_COVERAGE);
      color[owner] = numbers.color();
    end
    queue_beat(quad_fields(quad, depth, 0, coverage, color), tile);

    // Insert the third entry within T of depth 0
    foreach (near[owner]) begin
      near[owner] = numbers.range(tolerance / 2 + 1, tolerance);
      coverage[owner] = numbers.range(4, 12);
      first_color[owner] = numbers.color();
    end
    queue_beat(quad_fields(quad, near, 0, coverage, first_color), tile);

    // Keep its merge partner, deeper than T, for later
    foreach (depth[owner]) begin
      depth[owner] = numbers.range(tolerance + 1, near[owner] + tolerance);
      coverage[owner] = numbers.range(4, 12);
      color[owner] = first_color[owner] ^ FAR_COLOR;
    end
    later.push_back(quad_fields(quad, depth, 0, coverage, color));
  endtask

  task automatic run_tie_breaks();
    int quad;
    int mismatches;
    power_on(numbers.color(), 0);
    outcome_trace = 1'b1;
    for (int tile = 0; tile < 3; tile++) begin
      for (int index = 0; index < 8; index++) begin
        quad = 16 * tile + 2 * index;
        queue_evict_chain(quad, tile);
        queue_merge_tie(quad + 1, tile);
        queue_merge_evict(quad + 64, tile, MERGE_CAPTURED);
        queue_merge_evict(quad + 65, tile, MERGE_LOOPED);
        queue_merge_evict(quad + 128, tile, MERGE_KEPT);
      end
      queue_beat(tile_end_beat(), tile);
    end
    for (int tile = 0; tile < 3; tile++) begin
      wait_tiles_closed(tile + 1, 4000);
      note($sformatf("tie breaks: tile %0d accepted, %0d stream words so far", tile + 1, stream_words));
    end
    wait_idle(3000, "tie breaks");

    // Every pixel met its sequence in the planned cycles
    mismatches = 0;
    foreach (expected_history[pixel]) begin
      if (outcome_history[pixel] != expected_history[pixel]) begin
        mismatches++;
        fail("stimulus", $sformatf("pixel %0d of partition %0d had outcomes %s, planned %s", pixel % 256,
             pixel / 256, outcome_history[pixel], expected_history[pixel]));
      end
    end
    note($sformatf("tie breaks: %0d pixels, %0d off plan", expected_history.size(), mismatches));
  endtask

  // Ready toggling and holds around read pass ends
  task automatic run_backpressure();
    stimulus.coverage_low = 0;
    stimulus.coverage_high = 40;
    power_on(numbers.color(), 100);
    tready_percent = 50;
    for (int tile = 0; tile < 10; tile++) begin
      queue_beat(stimulus.quad_beat(255, 1000, 1200), tile);
      for (int beat = 0; beat < 40; beat++)
        queue_beat(stimulus.quad_beat(numbers.range(200, 255), 1000, 1200), tile);
      queue_beat(stimulus.quad_beat(255, 1000, 1200), tile);
      queue_beat(tile_end_beat(), tile);
    end
    for (int tile = 0; tile < 10; tile++) begin
      wait_tiles_closed(tile + 1, 20000);
      fork
        begin
          int delay;
          int length;
          delay = numbers.range(150, 300);
          length = numbers.range(20, 600);
          wait_cycles(delay);
          tready_hold_low = 1'b1;
          wait_cycles(length);
          tready_hold_low = 1'b0;
        end
      join_none
      note($sformatf("backpressure: tile %0d accepted, %0d stream words so far", tile + 1, stream_words));
    end
    wait_idle(20000, "backpressure drain");
    tready_percent = 100;
  endtask

  // Configuration changes in mid tile
  task automatic pause_after(int beats);
    wait_accepted(beats, 4000, "pause point");
    frag_pause = 1'b1;
    wait_cycles(2);
  endtask

  task automatic queue_cluster_beats(int count, int tile);
    for (int index = 0; index < count; index++)
      queue_beat(stimulus.quad_beat(numbers.range(0, 255), 50000, 50600), tile);
  endtask

  task automatic run_ring_config();
    int clear;
    int base;
    stimulus.coverage_low = 1;
    stimulus.coverage_high = 16;
    ring_gap_limit = 2;
    power_on(numbers.color(), 20);

    // Tile 1 commits a new configuration in mid tile
    base = 0;
    queue_cluster_beats(100, 1);
    pause_after(base + 100);
    ring_configure(numbers.color(), 300);
    wait_cycles(50);
    frag_pause = 1'b0;
    queue_cluster_beats(156, 1);
    queue_beat(tile_end_beat(), 1);

    // Tile 2 writes shadow registers without a commit
    base = base + 257;
    queue_cluster_beats(100, 2);
    pause_after(base + 100);
    clear = numbers.color();
    ring_write(0, 8'(clear));
    ring_write(1, 8'(clear >> 8));
    ring_write(2, 8'(clear >> 16));
    ring_write(3, 8'(clear >> 24) | 8'hC0);
    ring_write(4, 8'h07);
    ring_check_register(0, clear & 8'hFF, "shadow clear color, bits 7:0");
    ring_check_register(3, (clear >> 24) & 8'h3F, "shadow clear color, bits 29:24");
    ring_check_register(4, 8'h07, "shadow tolerance, bits 7:0");
    ring_check_register(6, 0, "commit toggle after two commits");
    wait_cycles(50);
    frag_pause = 1'b0;
    queue_cluster_beats(156, 2);
    queue_beat(tile_end_beat(), 2);

    // Tile 3 commits twice, the second counts
    base = base + 257;
    queue_cluster_beats(60, 3);
    pause_after(base + 60);
    ring_write(6, 8'h00);
    ring_configure(numbers.color(), 0);
    ring_check_register(6, 0, "commit toggle after four commits");
    wait_cycles(50);
    frag_pause = 1'b0;
    queue_cluster_beats(196, 3);
    queue_beat(tile_end_beat(), 3);

    // Tile 4 changes the clear color alone
    base = base + 257;
    queue_cluster_beats(30, 4);
    pause_after(base + 30);
    clear = numbers.color();
    ring_write(0, 8'(clear));
    ring_write(1, 8'(clear >> 8));
    ring_write(2, 8'(clear >> 16));
    ring_write(3, 8'((clear >> 24) & 8'h3F));
    ring_write(6, 8'h01);
    ring_check_register(6, 1, "commit toggle after five commits");
    wait_cycles(50);
    frag_pause = 1'b0;
    queue_cluster_beats(226, 4);
    queue_beat(tile_end_beat(), 4);

    // Tile 5 changes the tolerance alone, tile 6 uses it
    base = base + 257;
    queue_cluster_beats(200, 5);
    pause_after(base + 200);
    ring_write(4, 8'hC8);
    ring_write(5, 8'h00);
    ring_write(6, 8'h00);
    wait_cycles(50);
    frag_pause = 1'b0;
    queue_cluster_beats(56, 5);
    queue_beat(tile_end_beat(), 5);
    queue_cluster_beats(256, 6);
    queue_beat(tile_end_beat(), 6);
    wait_idle(6000, "ring configuration");
    foreach (tile_log[index])
      note($sformatf("tile %0d used clear color %08h and tolerance %0d", tile_log[index].number,
           tile_log[index].clear, tile_log[index].tolerance));

    // Other nodes' packets, and addresses with no register
    ring_queue_packet(8'd1, 8'h80, 8'h55);
    ring_queue_packet(8'd3, 8'h06, 8'h5A);
    ring_queue_packet(8'd0, 8'h87, 8'h33);
    ring_queue_packet(8'd0, 8'hFF, 8'h33);
    ring_wait_sent();
    ring_check_register(0, clear & 8'hFF, "write with hop count 1 ignored");
    ring_check_register(6, 0, "commit toggle after six commits");
    ring_check_register(7, 0, "address with no register");
    ring_check_register(8'h15, 0, "address with no register");
    ring_check_register(8'h7F, 0, "address with no register");
  endtask

  // Memory test
  task automatic bist_wait(int expected, int limit_ns, output logic [7:0] state, output int running_reads,
                           output realtime last_running);
    realtime start;
    start = $realtime;
    running_reads = 0;
    last_running = 0.0;
    state = 8'h01;
    while (state[1:0] == 2'd1 && $realtime - start < limit_ns) begin
      ring_read(9, state);
      if (state[1:0] == 2'd1) begin
        running_reads++;
        last_running = ring_last_read_time;
        repeat (numbers.range(5, 15)) @(posedge ring_clk);
      end
    end
    if (state !== 8'(expected))
      fail("BIST state", $sformatf("register 09 reads %02h after %0d reads as running, expected %02h", state,
           running_reads, 8'(expected)));
  endtask

  function automatic bit text_contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Memory test start while the core is in reset
  task automatic bist_start_in_core_reset(bit probe);
    realtime taken_at;
    int release_cycle;
    int ready_cycle;

    // Start that acts a few ns after rst_n rises, before the ring side can see the release
    wait_cycles(20);
    core_phase();
    core_reset_assert();
    #(CORE_RESET_NS);
    ring_quiesce();
    @(negedge ring_clk);
    ring_queue_bytes(8'd0, 8'h88, 8'h01, 0);
    ring_tx_queue[0].gap = 0;
    ring_tx_queue[1].gap = 0;
    repeat (4) @(posedge ring_clk);
    taken_at = $realtime;
    #(3.0 + 0.5 * numbers.range(0, 2));
    core_reset_release();
    release_cycle = cycle;
    if (bist_start_time != taken_at)
      fail("bench sequencing", $sformatf("BIST start taken at %0.1f ns, not at %0.1f ns", bist_start_time, taken_at));
    note($sformatf("BIST start acts %0.1f ns after rst_n rises", taken_at + 2.0 * RING_HALF_NS - $realtime));
    fork
      // Read the state and failures
      begin
        ring_check_register(9, 3, "BIST start acting just after rst_n rises");
        for (int address = 16; address <= 20; address++)
          ring_check_register(address, 0, "failures after a BIST start acting just after rst_n rises");
      end

      // Watch frag_ready, since a test would hold it low for longer than its shortest run
      begin
        while (!frag_ready && cycle - release_cycle < BIST_MINIMUM_CYCLES)
          @(negedge clk);
        ready_cycle = cycle;
        if (!frag_ready) begin
          fail("BIST start in core reset", $sformatf("frag_ready still low %0d cycles after rst_n rose",
               cycle - release_cycle));
        end else begin
          note($sformatf("frag_ready rose %0d cycles after rst_n", ready_cycle - release_cycle));
          while (frag_ready && cycle - ready_cycle < 500)
            @(negedge clk);
          if (!frag_ready)
            fail("BIST start in core reset", $sformatf("frag_ready fell %0d cycles after it rose with no beat offered",
                 cycle - ready_cycle));
        end
      end
    join
    ring_check_register(9, 3, "BIST state with no test run");

    // Start with rst_n low
    core_phase();
    core_reset_assert();
    #(CORE_RESET_NS);
    ring_write(8, 8'h01);
    ring_check_register(9, 3, "BIST start while rst_n is low");
    core_reset_release();
    if (probe) begin
      probe_and_check("after a BIST start in core reset", 256);
      ring_check_register(9, 3, "BIST state after a probe tile");
    end
  endtask

  // Macros that a fault text names, by the instance names of their models
  function automatic logic [33:0] fault_failures(string fault);
    logic [33:0] failures;
    failures = '0;
    for (int partition = 0; partition < 4; partition++)
      for (int macro = 0; macro < 8; macro++)
        if (text_contains($sformatf("dut.u_partition_%0d.entry[%0d].pair[%0d].u_regfile.u_macro", partition, macro / 2,
            macro % 2), fault))
          failures[8 * partition + macro] = 1'b1;
    for (int buffer = 0; buffer < 2; buffer++)
      if (text_contains($sformatf("dut.u_hub.u_tile_buffer.u_ram_%0d.u_macro", buffer), fault))
        failures[32 + buffer] = 1'b1;
    return failures;
  endfunction

  task automatic run_bist_fault(string fault);
    string kind;
    logic [7:0] state;
    int running_reads;
    realtime last_running;
    logic [33:0] failures;
    failures = fault_failures(fault);
    if (failures == '0)
      fail("bench sequencing", $sformatf("macro_fault=%s names no macro", fault));
    power_on(numbers.color(), 0);
    wait_cycles(400);
    ring_write(8, 8'h01);
    bist_wait(8'h06, 40000, state, running_reads, last_running);
    if (!$value$plusargs("macro_fault_kind=%s", kind))
      kind = "stuck";
    note($sformatf("BIST with a %s fault in %s ended with state %02h after %0d reads as running", kind, fault, state,
         running_reads));
    if (running_reads == 0)
      fail("BIST state", "never read as running");
    for (int partition = 0; partition < 4; partition++)
      ring_check_register(16 + partition, int'(failures[8 * partition +: 8]),
                          $sformatf("failures of partition %0d", partition));
    ring_check_register(20, int'(failures[33:32]), "failures of the tile buffers");
    bist_start_in_core_reset(1'b0);
  endtask

  task automatic run_bist();
    logic [7:0] state;
    int running_reads;
    realtime last_running;
    int gap;
    int open_tile_number;
    stimulus.coverage_low = 0;
    stimulus.coverage_high = 40;
    power_on(numbers.color(), 4096);

    // Writes that must not start a test
    ring_write(8, 8'hFE);
    ring_write(9, 8'h02);
    ring_write(16, 8'hFF);
    ring_check_register(9, 0, "BIST state after writes without bit 0");
    for (int tile = 0; tile < 5; tile++)
      queue_quad_tile(256, tile);

    // Request with tile 3 open
    wait_accepted(2 * 257 + 60, 3000, "BIST request point");
    open_tile_number = tile_number;
    ring_write(8, 8'h01);
    note($sformatf("BIST requested during tile %0d", open_tile_number));
    bist_wait(8'h02, 40000, state, running_reads, last_running);
    note($sformatf("BIST done after %0d reads as running", running_reads));
    if (running_reads == 0)
      fail("BIST state", "never read as running");
    for (int partition = 0; partition < 4; partition++)
      ring_check_register(16 + partition, 0, $sformatf("failures of partition %0d", partition));
    ring_check_register(20, 0, "failures of the tile buffers");
    wait_idle(6000, "traffic after BIST");

    // Open tile ran without a stall, next tile waited for the test
    foreach (tile_log[index]) begin
      if (tile_log[index].number == open_tile_number && tile_log[index].stalls != 0)
        fail("BIST request", $sformatf("tile %0d, open at the request, stalled for %0d cycles",
             open_tile_number, tile_log[index].stalls));
      if (tile_log[index].number == open_tile_number + 1 && tile_log[index].stalls != 0)
        fail("BIST request", $sformatf("tile %0d, the first after the test, stalled for %0d cycles",
             open_tile_number + 1, tile_log[index].stalls));
      if (tile_log[index].number == open_tile_number + 1 && index > 0) begin
        gap = tile_log[index].first_cycle - tile_log[index - 1].end_cycle;
        note($sformatf("tile %0d taken %0d cycles after the tile end before the test", tile_log[index].number, gap));
        if (gap < BIST_MINIMUM_CYCLES)
          fail("BIST hold", $sformatf("next tile taken %0d cycles after the tile end, the test takes at least %0d",
               gap, BIST_MINIMUM_CYCLES));
        if (tile_log[index].first_time < last_running - BIST_STATUS_LAG_NS)
          fail("BIST hold", $sformatf("next tile taken at %0.1f ns while the state read running at %0.1f ns",
               tile_log[index].first_time, last_running));
      end
    end
    bist_start_in_core_reset(1'b1);
    bist_start_in_clearing();
  endtask

  // Memory test start that reaches the core during the clearing pass
  task automatic bist_start_in_clearing();
    logic [7:0] state;
    int running_reads;
    realtime last_running;
    int release_cycle;
    wait_idle(2000, "before a start in the clearing pass");
    ring_quiesce();
    core_phase();
    core_reset_assert();
    #(CORE_RESET_NS);
    ready_delay = RESET_TO_TEST_READY;
    core_reset_release();
    ready_delay = RESET_TO_READY;
    release_cycle = cycle;
    #(CROSSING_NS + 10.0);
    ring_write(8, 8'h01);
    note($sformatf("BIST start written %0d cycles after rst_n rose", cycle - release_cycle));
    if (cycle - release_cycle > RESET_TO_READY - 20)
      fail("bench sequencing", "BIST start too late for the clearing pass");
    bist_wait(8'h02, 40000, state, running_reads, last_running);
    for (int partition = 0; partition < 4; partition++)
      ring_check_register(16 + partition, 0, $sformatf("failures of partition %0d", partition));
    ring_check_register(20, 0, "failures of the tile buffers");

    // The partitions take a whole tile at once after the test
    queue_quad_tile(256, 30);
    wait_idle(3000, "tile after a start in the clearing pass");
    if (tile_log[tile_log.size() - 1].stalls != 0)
      fail("BIST in the clearing pass", $sformatf("the tile after the test stalled for %0d cycles",
           tile_log[tile_log.size() - 1].stalls));
  endtask

  // Resets
  task automatic run_resets();
    int clear;
    int tolerance;
    realtime commit_at;
    logic [7:0] state;
    int running_reads;
    realtime last_running;
    int base;
    int target;
    int edges;
    stimulus.coverage_low = 0;
    stimulus.coverage_high = 40;
    ring_gap_limit = 1;

    // Random inputs before any reset
    frag_random_valid = 1'b1;
    ring_random_inputs = 1'b1;
    wait_cycles(60);
    frag_random_valid = 1'b0;
    ring_random_inputs = 1'b0;
    wait_cycles(1);

    // Both resets, one commit made while the core is held
    power_on(numbers.color(), random_tolerance());
    probe_and_check("power on", 256);

    // Core reset alone in mid tile
    queue_quad_tile(256, 0);
    queue_quad_tile(256, 1);
    wait_accepted(accepted_beats + 257 + 100, 3000, "core reset point");
    core_reset_pulse("core reset alone in mid tile after 1 commit");
    probe_and_check("core reset alone after 1 commit", 256);
    wait_idle(2000, "after core reset alone");

    // Two commits while running, then core reset
    queue_quad_tile(256, 2);
    wait_accepted(accepted_beats + 50, 1000, "commit point");
    frag_pause = 1'b1;
    ring_configure(numbers.color(), random_tolerance());
    ring_configure(numbers.color(), random_tolerance());
    frag_pause = 1'b0;
    wait_accepted(accepted_beats + 50, 1000, "core reset point");
    core_reset_pulse("core reset alone after 3 commits");
    probe_and_check("core reset alone, odd toggle", 256);
    wait_idle(2000, "after core reset alone");

    // One more commit, even toggle
    queue_quad_tile(200, 3);
    wait_accepted(accepted_beats + 40, 1000, "commit point");
    frag_pause = 1'b1;
    ring_configure(numbers.color(), random_tolerance());
    frag_pause = 1'b0;
    wait_accepted(accepted_beats + 40, 1000, "core reset point");
    core_reset_pulse("core reset alone after 4 commits");
    probe_and_check("core reset alone, even toggle", 256);
    wait_idle(2000, "after core reset alone");

    // Commits while the core is held in reset
    for (int commits = 2; commits >= 1; commits--) begin
      queue_quad_tile(100, 4);
      wait_accepted(accepted_beats + 30, 1000, "core reset point");
      core_phase();
      core_reset_assert();
      for (int index = 0; index < commits; index++)
        ring_configure(numbers.color(), random_tolerance());
      #(CROSSING_NS + 10.0);
      core_reset_release();
      trim_beats();
      note($sformatf("core released after %0d commits made during its reset", commits));
      probe_and_check($sformatf("%0d commits during core reset", commits), 256);
      wait_idle(2000, "after commits during core reset");
    end

    // Ring reset alone after one and after two commits
    for (int commits = 1; commits <= 2; commits++) begin
      queue_quad_tile(256, 5);
      wait_accepted(accepted_beats + 20, 1000, "commit point");
      frag_pause = 1'b1;
      for (int index = 0; index < commits; index++)
        ring_configure(numbers.color(), random_tolerance());
      frag_pause = 1'b0;

      // Cut a packet after two bytes
      ring_quiesce();
      base = ring_bytes_taken;
      ring_queue_bytes(8'd0, 8'h09, 8'h00, 6);
      while (ring_bytes_taken < base + 2)
        @(negedge ring_clk);
      ring_reset_pulse($sformatf("ring reset alone after %0d commits", commits));
      ring_check_after_reset("registers after a ring reset alone");
      wait_idle(3000, "traffic over a ring reset");
      probe_and_check($sformatf("ring reset alone after %0d commits", commits), 256);
    end

    // Both resets in mid tile
    queue_quad_tile(256, 6);
    wait_accepted(accepted_beats + 128, 1000, "both resets point");
    core_phase();
    if (!frag_valid)
      fail("bench sequencing", "no beat offered when both resets assert");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_core_reset();
    model_both_reset();
    #(RING_RESET_NS);
    ring_queue_packet(8'd0, 8'h06, 8'h00);
    ring_reset_release();
    core_reset_release();
    trim_beats();
    note("both resets low together for 40 ns");
    ring_wait_sent();
    probe_and_check("both resets", 256);
    ring_check_register(6, 0, "commit toggle after both resets");
    wait_idle(2000, "after both resets");

    // Core reset in each cycle of a commit crossing
    clear = numbers.color();
    tolerance = random_tolerance();
    ring_write_shadows(clear, tolerance);
    for (int offset = 0; offset < 24; offset++) begin
      ring_quiesce();

      // Unbroken packet, so its last byte is taken on the fourth edge
      @(negedge ring_clk);
      ring_queue_bytes(8'd0, 8'h86, 8'h00, 0);
      ring_tx_queue[0].gap = 0;
      ring_tx_queue[1].gap = 0;
      repeat (4) @(posedge ring_clk);
      commit_at = $realtime;
      #(offset + 0.05 + 0.1 * numbers.range(0, 4));
      if (ring_commit_time != commit_at)
        fail("bench sequencing", $sformatf("commit taken at %0.1f ns, not at %0.1f ns", ring_commit_time, commit_at));
      core_reset_assert();
      #(CORE_RESET_NS);
      core_reset_release();
      trim_beats();
      ring_write_shadows(numbers.color(), random_tolerance());
      probe_and_check($sformatf("core reset %0d ns after a commit", offset), 16);
    end
    ring_quiesce();

    // Core reset aborts a running test
    wait_idle(2000, "before BIST abort");
    ring_write(8, 8'h01);
    ring_read(9, state);
    if (state !== 8'h01)
      fail("BIST state", $sformatf("register 09 reads %02h right after the start, expected 01", state));
    wait_cycles(300);
    core_phase();
    core_reset_assert();
    #(CORE_RESET_NS);
    core_reset_release();
    bist_wait(8'h03, 2000, state, running_reads, last_running);
    note($sformatf("BIST aborted by a core reset, state %02h", state));
    probe_and_check("after BIST abort", 256);

    // Core reset while resolved pixels land in the gather queues
    queue_quad_tile(256, 7);
    queue_quad_tile(256, 8);
    wait_tiles_closed(tiles_closed + 1, 3000);
    wait_cycles(numbers.range(30, 200));
    core_reset_pulse("core reset during a resolve pass");
    target = stream_words + TILE_WORDS;
    queue_quad_tile(256, 9);
    wait_stream_words(target, 3000, "full tile after a reset during a resolve pass");
    note($sformatf("full tile after a reset during a resolve pass: %0d stream words checked", TILE_WORDS));
    wait_idle(3000, "after a reset during a resolve pass");

    // Resets across one clk edge while resolved pixels land in the gather queues
    for (int round = 0; round < 2; round++) begin
      queue_quad_tile(256, 10);
      queue_quad_tile(256, 11);
      wait_tiles_closed(tiles_closed + 1, 3000);
      wait_cycles(numbers.range(60, 180));
      core_reset_short(1, "core reset across one clk edge during a resolve pass");
      target = stream_words + TILE_WORDS;
      queue_quad_tile(256, 12);
      wait_stream_words(target, 3000, "full tile after a short reset during a resolve pass");
      wait_idle(3000, "after a short reset during a resolve pass");
    end

    // Resets shorter than the minimum at random points of the tile sequence
    for (int round = 0; round < 8; round++) begin
      queue_quad_tile(numbers.range(20, 256), 13);
      queue_quad_tile(numbers.range(20, 256), 14);
      wait_cycles(numbers.range(1, 1200));
      case (round % 4)
        0: edges = numbers.range(1, 2);
        1: edges = numbers.range(3, 5);
        2: edges = numbers.range(6, 12);
        default: edges = numbers.range(13, 39);
      endcase
      core_reset_short(edges, $sformatf("short core reset %0d", round + 1));
      probe_and_check($sformatf("short core reset %0d", round + 1), 256);
      wait_idle(3000, "after a short core reset");
    end

    // Reset across no clk edge during a resolve pass: the partitions' last
    // pixels land after the hub's reset, and the stream runs one word behind
    queue_quad_tile(256, 15);
    queue_quad_tile(256, 16);
    wait_tiles_closed(tiles_closed + 1, 3000);
    wait_cycles(numbers.range(60, 180));
    core_reset_short(0, "core reset across no clk edge during a resolve pass");
    stream_behind = 1'b1;
    behind_known = 1'b0;
    queue_quad_tile(256, 17);
    queue_quad_tile(256, 18);
    wait_idle(4000, "stream one word behind");
    note($sformatf("stream one word behind: %0d words checked", behind_checked));
    if (behind_checked != 2 * TILE_WORDS - 1)
      fail("stream behind", $sformatf("%0d words checked one word behind, expected %0d", behind_checked,
           2 * TILE_WORDS - 1));
    core_phase();
    core_reset_assert();
    #(CORE_RESET_NS);
    core_reset_release();
    probe_and_check("full reset after the stream ran behind", 256);

    // Ring reset between two ring_clk edges
    ring_write_shadows(numbers.color(), random_tolerance());
    ring_wait_sent();
    ring_reset_short("ring reset between two edges");
    ring_check_after_reset("registers after a ring reset between two edges");

    // Memory tests cut off by core resets that the ring half misses, ended
    // by a core reset that it sees and by a ring reset
    ring_configure(numbers.color(), random_tolerance());
    for (int round = 0; round < 2; round++) begin
      wait_cycles(100);
      ring_write(8, 8'h01);
      wait_cycles(300);
      core_reset_short(numbers.range(1, 4), "short core reset during a memory test");
      if (ring_saw_core_reset)
        fail("bench sequencing", "the ring half saw a reset planned to be missed");
      probe_and_check("after a memory test cut off by a short core reset", 256);
      wait_cycles(BIST_TEST_CYCLES);
      ring_check_register(9, 1, "BIST state long after a short core reset during the test");
      ring_write(8, 8'h01);
      ring_check_register(9, 1, "BIST start while the state reads running");
      if (round == 0) begin
        core_phase();
        core_reset_assert();
        #(CORE_RESET_NS);
        core_reset_release();
        ring_check_register(9, 3, "BIST state after a core reset that the ring half sees");
      end else begin
        ring_reset_pulse("ring reset after a memory test cut off");
        ring_check_register(9, 0, "BIST state after a ring reset");
      end
      probe_and_check("after the BIST state left running", 256);
    end
    ring_write(8, 8'h01);
    bist_wait(8'h02, 10000, state, running_reads, last_running);
    probe_and_check("after a memory test that ran to its end", 256);
  endtask

  // Test mode: the reset ports drive the synchronous resets directly
  task automatic run_test_mode();
    logic [7:0] first;
    int clear;
    int base;
    stimulus.coverage_low = 0;
    stimulus.coverage_high = 40;
    ring_gap_limit = 1;

    // Enter test mode with both resets low
    checks_enabled = 1'b1;
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    model_core_reset();
    model_both_reset();
    #(20.0);
    test_mode = 1'b1;
    #(40.0 + numbers.range(0, 20));

    // Release the ring, then configure while the core is held
    first = 8'(numbers.range(0, 255));
    ring_queue_packet(8'd0, 8'h80, first);
    test_reset_ports(1'b0, 1'b1);
    ring_wait_sent();
    ring_check_register(0, int'(first), "first packet after the ring reset in test mode");
    ring_check_after_reset("registers after both resets in test mode");
    ring_configure(numbers.color(), random_tolerance());
    #(CROSSING_NS + 10.0);
    ready_delay = TEST_MODE_RESET_TO_READY;
    test_reset_ports(1'b1, 1'b1);
    core_release_follow();
    note("test mode: both resets released");
    probe_and_check("test mode after both resets", 256);

    // Core reset alone in mid tile
    queue_quad_tile(256, 1);
    queue_quad_tile(256, 2);
    wait_accepted(accepted_beats + 257 + 100, 3000, "core reset point in test mode");
    test_reset_ports(1'b0, 1'b1);
    model_core_reset();
    #(CORE_RESET_NS);
    test_reset_ports(1'b1, 1'b1);
    core_release_follow();
    trim_beats();
    note("test mode: core reset alone in mid tile");
    probe_and_check("test mode after a core reset alone", 256);
    wait_idle(3000, "test mode after a core reset alone");

    // Ring reset alone over shadow writes that were not committed
    clear = numbers.color();
    ring_write(0, 8'(clear));
    ring_write(4, 8'(clear >> 8));
    ring_check_register(0, clear & 8'hFF, "shadow clear color before the ring reset");
    ring_quiesce();
    base = ring_bytes_taken;
    ring_queue_bytes(8'd0, 8'h09, 8'h00, 6);
    while (ring_bytes_taken < base + 2)
      @(negedge ring_clk);
    test_reset_ports(1'b1, 1'b0);
    model_ring_reset();
    #(RING_RESET_NS);
    ring_queue_packet(8'd0, 8'h81, 8'(numbers.range(0, 255)));
    test_reset_ports(1'b1, 1'b1);
    ring_wait_sent();
    note("test mode: ring reset alone");
    ring_check_after_reset("registers after a ring reset alone in test mode");
    probe_and_check("test mode after a ring reset alone", 256);

    // Leave test mode with both resets low
    test_reset_ports(1'b0, 1'b0);
    model_core_reset();
    model_both_reset();
    #(20.0);
    test_mode = 1'b0;
    #(40.0);
    ring_queue_packet(8'd0, 8'h80, 8'(numbers.range(0, 255)));
    ring_reset_release();
    ring_wait_sent();
    ring_configure(numbers.color(), random_tolerance());
    #(CROSSING_NS + 10.0);
    ready_delay = RESET_TO_READY;
    core_reset_release();
    note("test mode left with both resets low");
    probe_and_check("after test mode", 256);
  endtask

  // Reference cases
  task automatic run_cases();
    int handle;
    int beats;
    string names [3];
    names[0] = "tests/cases/model_config.hex";
    names[1] = "tests/cases/model_beats.hex";
    names[2] = "tests/cases/model_stream.hex";
    foreach (names[index]) begin
      handle = $fopen(names[index], "r");
      if (handle == 0) begin
        fail("case files", $sformatf("%s cannot be read", names[index]));
        return;
      end
      $fclose(handle);
    end
    $readmemh(names[0], case_config);
    $readmemh(names[1], case_beats);
    $readmemh(names[2], case_stream);
    beats = int'(case_config[2]);
    case_words = int'(case_config[3]);
    if (beats <= 0 || beats > CASE_LIMIT || case_words <= 0 || case_words > CASE_LIMIT || case_words % 256 != 0) begin
      fail("case files", $sformatf("%0d beats and %0d stream words are out of range", beats, case_words));
      return;
    end
    note($sformatf("cases: %0d beats, %0d stream words", beats, case_words));
    power_on(int'(case_config[0]), int'(case_config[1]));
    case_compare = 1'b1;
    tready_percent = 80;
    for (int index = 0; index < beats; index++)
      queue_beat(case_beats[index], -1);
    wait_idle(beats * 4 + 4000, "cases");
    tready_percent = 100;
    if (stream_words != case_words)
      fail("case stream", $sformatf("%0d words streamed, the case file holds %0d", stream_words, case_words));
  endtask

  // Counters and modes that every test starts from
  task automatic start_test(string name);
    int seed;
    test_name = name;
    seed = 1;
    for (int index = 0; index < test_name.len(); index++)
      seed = seed * 31 + int'(test_name[index]);
    void'($value$plusargs("seed=%d", seed));
    numbers.seed(longint'(seed));
    ready_state = 32'h2545F491;
    stimulus.coverage_low = 0;
    stimulus.coverage_high = 40;
    model.clear();
    clamp_model.clear();
    low_bits_model.clear();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      last_beat_of_pixel[pixel] = -100;
      last_cycle_of_pixel[pixel] = -100;
      outcome_history[pixel] = "";
    end
    for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
      outcome_count[outcome] = 0;
      for (int distance = 0; distance < 5; distance++)
        distance_count[outcome][distance] = 0;
    end
    expected_history.delete();
    tile_log.delete();
    accepted_beats = 0;
    accepted_fragments = 0;
    coverage_sum = 0;
    tiles_closed = 0;
    max_turnaround = 0;
    total_stalls = 0;
    stream_words = 0;
    ready_checks = 0;
    ring_bytes_checked = 0;
    open_lead_checks = 0;
    behind_checked = 0;
    outcome_trace = 1'b0;
    measure_split = 1'b0;
    measure_open_lead = 1'b0;
    case_compare = 1'b0;
    tready_percent = 100;
    tready_hold_low = 1'b0;
    ring_gap_limit = 0;
    ready_delay = RESET_TO_READY;
    split_beats = 0;
    split_expected = 0;
    split_measured = 0;
    split_previous_cycles = 0;
    split_previous_beat = '0;
    split_beat_errors = 0;

    // Helper lane counts
    helper_probe = 1'b0;
    helper_cursor = 62;
    helper_lanes = 0;
    helper_same_pixel_beats = 0;
    helper_split_beats = 0;
    helper_before_marker = 0;
    helper_after_marker = 0;
    helper_tready_low = 0;
    helper_on_match = 0;
    helper_full_pixel = 0;
    helper_tiles_probed = 0;
    clamp_words = 0;
    low_bits_words = 0;
    previous_beat_helper = 1'b0;
    foreach (helper_by_lane[index])
      helper_by_lane[index] = 0;
    foreach (helper_by_value[index])
      helper_by_value[index] = 0;
    foreach (helper_in_tile[index])
      helper_in_tile[index] = 0;
    for (int distance = 0; distance < 5; distance++) begin
      helper_after_fragment[distance] = 0;
      fragment_after_helper[distance] = 0;
    end
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period));
  endtask

  task automatic run_test();
    string fault;
    case (test_name)
      "workload": run_workload();
      "pixel_distance": run_pixel_distance();
      "collisions": run_collisions();
      "tie_breaks": run_tie_breaks();
      "backpressure": run_backpressure();
      "ring_config": run_ring_config();
      "bist": begin
        if ($value$plusargs("macro_fault=%s", fault))
          run_bist_fault(fault);
        else
          run_bist();
      end
      "resets": run_resets();
      "test_mode": run_test_mode();
      "cases": run_cases();
      "helper_lanes": run_helper_lanes();
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic end_test();
    ring_quiesce();
    wait_cycles(20);
    if (beat_queue.size() != 0)
      fail("end of run", $sformatf("%0d beats never accepted", beat_queue.size()));
    if (stream_queue.size() != 0)
      fail("end of run", $sformatf("%0d stream words never came", stream_queue.size()));
    if (ring_tx_queue.size() != 0 || ring_expect.size() != 0)
      fail("end of run", "ring bytes outstanding");
    if (accepted_beats == 0 && test_name != "bist")
      fail("end of run", "no beat accepted");
    note($sformatf("%0d beats, %0d fragments (merge %0d, insert %0d, evict %0d, drop %0d, no effect %0d), %0d tiles",
         accepted_beats, accepted_fragments, outcome_count[OUTCOME_MERGE], outcome_count[OUTCOME_INSERT],
         outcome_count[OUTCOME_EVICT], outcome_count[OUTCOME_DROP], outcome_count[OUTCOME_NONE], tiles_closed));
    note($sformatf("%0d stream words and %0d ring bytes checked, frag_ready timed after %0d resets", stream_words,
         ring_bytes_checked, ready_checks));
    if (ready_checks == 0)
      fail("end of run", "frag_ready never timed after a reset");
  endtask

  // Main. A run names one test, or several in turn separated by commas,
  // each from its own power-on.
  initial begin
    string list;
    string tests [$];
    int first;
    int limit_cycles;
    numbers = new();
    stimulus = new(numbers);
    model = new();
    clamp_model = new();
    low_bits_model = new();
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    first = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(first, index - 1));
        first = index + 1;
      end
    end

    // Watchdog at about twice the run's length
    limit_cycles = 0;
    foreach (tests[index]) begin
      case (tests[index])
        "workload": limit_cycles += 25000;
        "resets": limit_cycles += 100000;
        default: limit_cycles += 20000;
      endcase
    end
    fork
      begin
        #(limit_cycles * clk_period);
        fail("watchdog", $sformatf("run still going after %0d cycles", cycle));
        $display("BENCH FAIL: %0d errors", error_count);
        $finish;
      end
    join_none

    foreach (tests[index]) begin
      start_test(tests[index]);
      run_test();
      end_test();
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
