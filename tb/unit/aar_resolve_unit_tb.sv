// Resolve unit testbench

`timescale 1ns/1ps

module aar_resolve_unit_tb;

  localparam ENTRIES   = 4;
  localparam OPEN_LEAD = 12;
  localparam MACROS    = 2 * ENTRIES;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Unit under test
  logic                  start = 1'b0;
  logic [29:0]           clear_color = 30'd0;
  logic                  epoch = 1'b0;
  wire                   rd_en;
  wire  [7:0]            rd_pixel;
  logic [ENTRIES*64-1:0] rd_data;
  wire                   clear_en;
  wire  [7:0]            clear_pixel;
  logic                  px_credit = 1'b0;
  wire                   px_valid;
  wire  [29:0]           px_color;
  wire                   open;
  wire                   done;

  aar_resolve_unit #(
    .ENTRIES   (ENTRIES),
    .OPEN_LEAD (OPEN_LEAD)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .clear_color (clear_color),
    .epoch       (epoch),
    .rd_en       (rd_en),
    .rd_pixel    (rd_pixel),
    .rd_data     (rd_data),
    .clear_en    (clear_en),
    .clear_pixel (clear_pixel),
    .px_credit   (px_credit),
    .px_valid    (px_valid),
    .px_color    (px_color),
    .open        (open),
    .done        (done)
  );

  // Entry store as the partition connects it: macro 2*slot+bank
  logic        fill_en = 1'b0;
  logic [7:0]  fill_pixel = 8'd0;
  logic [63:0] fill_data [ENTRIES];
  logic        read_bank;
  wire  [63:0] macro_data [MACROS];
  logic        probe_en = 1'b0;
  logic [7:0]  probe_pixel = 8'd0;
  wire         read_enable = probe_en || rd_en;
  wire  [7:0]  read_pixel = probe_en ? probe_pixel : rd_pixel;

  genvar macro;
  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : gen_macro
      localparam int SLOT = macro / 2;
      localparam int BANK = macro % 2;

      wire        write_enable = fill_en ? fill_pixel[0] == BANK : clear_en && clear_pixel[0] == BANK;
      wire [6:0]  write_address = fill_en ? fill_pixel[7:1] : clear_pixel[7:1];
      wire [63:0] write_data = fill_en ? fill_data[SLOT] : 64'd0;

      aar_regfile u_regfile (
        .clk          (clk),
        .rd_en        (read_enable && read_pixel[0] == BANK),
        .rd_addr      (read_pixel[7:1]),
        .rd_data      (macro_data[macro]),
        .wr_en        (write_enable),
        .wr_addr      (write_address),
        .wr_data      (write_data),
        .wr_mask      ({64{1'b1}}),
        .bist_mode    (1'b0),
        .bist_rd_en   (1'b0),
        .bist_rd_addr (7'd0),
        .bist_wr_en   (1'b0),
        .bist_wr_addr (7'd0),
        .bist_wr_data (64'd0),
        .bist_wr_mask (64'd0)
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (read_enable)
      read_bank <= read_pixel[0];
  end

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++)
      rd_data[64*slot +: 64] = read_bank ? macro_data[2*slot+1] : macro_data[2*slot];
  end

  // Reference model of the resolve arithmetic
  logic [63:0] stored [256][ENTRIES];

  function automatic logic [29:0] resolve_pixel(input logic [63:0] entries [ENTRIES],
                                                input logic pass_epoch,
                                                input logic [29:0] clear);
    int order [ENTRIES];
    int count;
    int remaining;
    int weight;
    int sum [3];
    logic [29:0] color;
    count = 0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (entries[slot][3] && entries[slot][2] == pass_epoch) begin
        order[count] = slot;
        count++;
      end
    end
    for (int i = 1; i < count; i++) begin
      for (int j = i; j > 0; j--) begin
        if (entries[order[j]][63:40] < entries[order[j-1]][63:40]) begin
          int swap = order[j];
          order[j] = order[j-1];
          order[j-1] = swap;
        end
      end
    end
    remaining = 32;
    sum = '{0, 0, 0};
    for (int k = 0; k < count; k++) begin
      weight = int'(entries[order[k]][39:34]);
      if (weight > remaining)
        weight = remaining;
      remaining = remaining - weight;
      for (int c = 0; c < 3; c++)
        sum[c] += weight * int'(entries[order[k]][4+10*c +: 10]);
    end
    for (int c = 0; c < 3; c++) begin
      sum[c] += remaining * int'(clear[10*c +: 10]);
      color[10*c +: 10] = 10'((sum[c] + 16) >> 5);
    end
    return color;
  endfunction

  // Gather queue at the hub, returning credits after a delay
  logic [29:0] expected [$];
  int          credit_delay = 3;
  int          stall_percent = 0;
  int          held_pixels = 0;
  int          release_time [$];
  int          cycle = 0;
  int          errors = 0;
  int          pixels_checked = 0;
  logic        ignore_pixels = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (px_valid && !ignore_pixels) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected pixel %h", cycle, px_color);
        errors++;
      end else begin
        logic [29:0] want;
        want = expected.pop_front();
        if (px_color !== want) begin
          $display("ERROR cycle %0d: pixel %0d is %h, expected %h", cycle, pixels_checked % 256, px_color, want);
          errors++;
        end
      end
      pixels_checked++;
      held_pixels++;
      if (held_pixels > 8) begin
        $display("ERROR cycle %0d: gather queue overflow, %0d pixels held", cycle, held_pixels);
        errors++;
      end
      release_time.push_back(cycle + credit_delay - 1 + (($urandom % 100) < stall_percent ? int'($urandom % 12) : 0));
    end
  end

  always @(posedge clk) begin
    px_credit <= 1'b0;
    if (release_time.size() > 0 && release_time[0] <= cycle) begin
      void'(release_time.pop_front());
      px_credit <= 1'b1;
      held_pixels--;
    end
  end

  // Read, clear, open and done checks
  int read_cycle [256];
  int cleared [256];
  int opens = 0;
  int dones = 0;
  int open_cycle = 0;
  int last_read_cycle = 0;
  int read_count = 0;

  always @(posedge clk) begin
    if (rd_en) begin
      read_cycle[rd_pixel] <= cycle;
      last_read_cycle <= cycle;
      read_count <= read_count + 1;
      if (rd_pixel == 8'(256 - OPEN_LEAD))
        open_cycle <= cycle + 1;
    end
    if (clear_en) begin
      if (read_cycle[clear_pixel] >= cycle) begin
        $display("ERROR cycle %0d: pixel %0d cleared before it was read", cycle, clear_pixel);
        errors++;
      end
      if (rd_en && rd_pixel == clear_pixel) begin
        $display("ERROR cycle %0d: pixel %0d read and cleared together", cycle, clear_pixel);
        errors++;
      end
      cleared[clear_pixel] <= cleared[clear_pixel] + 1;
    end
    if (open) begin
      opens <= opens + 1;
      if (cycle != open_cycle) begin
        $display("ERROR cycle %0d: open pulse, expected in cycle %0d", cycle, open_cycle);
        errors++;
      end
    end
    if (done) begin
      dones <= dones + 1;
      if (!clear_en || clear_pixel != 8'd255) begin
        $display("ERROR cycle %0d: done without the last clearing write", cycle);
        errors++;
      end
    end
  end

  // Write random entries into the store
  task automatic fill(input int mode, input logic pass_epoch);
    for (int pixel = 0; pixel < 256; pixel++) begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        logic [63:0] entry;
        logic [23:0] depth;
        logic [5:0]  coverage;
        entry = {$urandom, $urandom};
        depth = 24'($urandom % 8);
        if (($urandom % 4) == 0)
          depth = 24'($urandom);
        coverage = 6'($urandom % 33);
        if (mode == 1 && ($urandom % 8) == 0)
          coverage = 6'($urandom);
        if (mode == 2)
          coverage = 6'(($urandom % 3) * 16);
        entry[63:40] = depth;
        entry[39:34] = coverage;
        entry[3] = ($urandom % 4) != 0;
        entry[2] = ($urandom % 5) == 0 ? !pass_epoch : pass_epoch;
        if (mode == 3)
          entry[3] = 1'b0;
        stored[pixel][slot] = entry;
        fill_data[slot] = entry;
      end
      fill_pixel = 8'(pixel);
      fill_en = 1'b1;
      @(posedge clk);
      #0.1;
    end
    fill_en = 1'b0;
  endtask

  // Run one pass and check it. The pass starts gap cycles after the done
  // pulse of the one before, so a gap of 0 starts it in the done cycle.
  logic last_epoch = 1'b0;
  logic flip_epoch = 1'b0;
  int   pass_cycles;

  task automatic run_pass(input string name, input int mode, input int gap);
    logic [29:0] clear;
    logic        pass_epoch;
    clear = 30'({$urandom} & 30'h3fffffff);
    pass_epoch = flip_epoch ? !last_epoch : 1'($urandom);
    last_epoch = pass_epoch;
    if (mode >= 0) begin
      fill(mode, pass_epoch);
      @(posedge clk);
      #0.1;
    end
    for (int pixel = 0; pixel < 256; pixel++) begin
      logic [63:0] entries [ENTRIES];
      for (int slot = 0; slot < ENTRIES; slot++)
        entries[slot] = mode >= 0 ? stored[pixel][slot] : 64'd0;
      expected.push_back(resolve_pixel(entries, pass_epoch, clear));
    end
    repeat (gap) begin
      @(posedge clk);
      #0.1;
    end
    start = 1'b1;
    clear_color = clear;
    epoch = pass_epoch;
    for (int pixel = 0; pixel < 256; pixel++)
      cleared[pixel] = 0;
    pass_cycles = 0;
    do begin
      @(posedge clk);
      #0.1;
      start = 1'b0;
      clear_color = 30'h2aaaaaaa;
      epoch = !pass_epoch;
      pass_cycles++;
    end while (!done);
    $display("%s: read pass %0d cycles from start to done", name, pass_cycles);
  endtask

  task automatic finish_passes(input int passes);
    int wait_cycles;
    wait_cycles = 0;
    while ((expected.size() > 0 || release_time.size() > 0) && wait_cycles < 2000) begin
      @(posedge clk);
      wait_cycles++;
    end
    #0.1;
    if (expected.size() != 0) begin
      $display("ERROR: %0d pixels never arrived", expected.size());
      errors++;
      expected.delete();
    end
    for (int pixel = 0; pixel < 256; pixel++) begin
      if (cleared[pixel] != 1) begin
        $display("ERROR: pixel %0d cleared %0d times in the last pass", pixel, cleared[pixel]);
        errors++;
      end
    end
    if (opens != passes || dones != passes) begin
      $display("ERROR: %0d open and %0d done pulses for %0d passes", opens, dones, passes);
      errors++;
    end
  endtask

  // Read the store back, every entry must be empty
  task automatic check_empty();
    int left;
    left = 0;
    for (int pixel = 0; pixel < 256; pixel++) begin
      probe_en = 1'b1;
      probe_pixel = 8'(pixel);
      @(posedge clk);
      #0.1;
      probe_en = 1'b0;
      for (int slot = 0; slot < ENTRIES; slot++)
        if (rd_data[64*slot+3] !== 1'b0)
          left++;
    end
    if (left != 0) begin
      $display("ERROR: %0d entries left valid after the pass", left);
      errors++;
    end
  endtask

  int passes = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("aar_resolve_unit_tb: seed %0d", seed);

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Random entries at the full rate
    credit_delay = 3;
    for (int pass = 0; pass < 4; pass++) begin
      run_pass($sformatf("random pass %0d", pass), pass % 3, 2);
      passes++;
      if (pass_cycles != 257) begin
        $display("ERROR: read pass took %0d cycles, expected 257", pass_cycles);
        errors++;
      end
    end
    finish_passes(passes);
    check_empty();
    $display("random passes: %0d pixels checked, %0d errors", pixels_checked, errors);

    // Longest credit return that keeps the full rate
    credit_delay = 6;
    run_pass("credit delay 6", 0, 2);
    passes++;
    if (pass_cycles != 257) begin
      $display("ERROR: read pass took %0d cycles with a credit delay of 6, expected 257", pass_cycles);
      errors++;
    end
    finish_passes(passes);

    // One cycle more and the read pass slows down
    credit_delay = 7;
    run_pass("credit delay 7", 0, 2);
    passes++;
    if (pass_cycles <= 257) begin
      $display("ERROR: read pass took %0d cycles with a credit delay of 7, expected a stall", pass_cycles);
      errors++;
    end
    finish_passes(passes);

    // Hub stalls
    credit_delay = 4;
    stall_percent = 30;
    for (int pass = 0; pass < 3; pass++) begin
      run_pass($sformatf("stalled pass %0d", pass), 1, 2);
      passes++;
    end
    finish_passes(passes);
    stall_percent = 0;
    $display("stalled passes: %0d pixels checked, %0d errors", pixels_checked, errors);

    // Back-to-back passes, the second on an empty store with a new clear
    // color and epoch
    credit_delay = 3;
    for (int gap = 0; gap < 4; gap++) begin
      run_pass($sformatf("pass before gap %0d", gap), gap % 2 == 0 ? 0 : 3, 2);
      passes++;
      flip_epoch = 1'b1;
      run_pass($sformatf("pass after gap %0d", gap), -1, gap);
      flip_epoch = 1'b0;
      passes++;
    end
    finish_passes(passes);
    check_empty();
    $display("back-to-back passes: %0d pixels checked, %0d errors", pixels_checked, errors);

    // Reset in the middle of a pass, then a clean pass
    fill(0, 1'b0);
    ignore_pixels = 1'b1;
    start = 1'b1;
    @(posedge clk);
    #0.1;
    start = 1'b0;
    repeat (100) @(posedge clk);
    #0.1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    expected.delete();
    release_time.delete();
    held_pixels = 0;
    ignore_pixels = 1'b0;
    repeat (20) @(posedge clk);
    if (px_valid || rd_en) begin
      $display("ERROR: unit still active after reset");
      errors++;
    end
    opens = 0;
    dones = 0;
    run_pass("pass after reset", 0, 2);
    finish_passes(1);
    check_empty();

    $display("aar_resolve_unit_tb: %0d passes, %0d pixels checked, %0d errors", passes + 1, pixels_checked, errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("ERROR: watchdog expired");
    $display("TEST FAIL");
    $finish;
  end

endmodule
