// Partition memory test testbench

`timescale 1ns/1ps

module aar_bist_tb;

  localparam ENTRIES    = 4;
  localparam MACROS     = 2 * ENTRIES;
  localparam TEST_CYCLES = 776;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // Unit under test
  logic                   start = 1'b0;
  wire                    busy;
  wire                    done;
  wire  [MACROS-1:0]      fail;
  wire                    bist_mode;
  wire                    bist_rd_en;
  wire  [6:0]             bist_rd_addr;
  wire                    bist_wr_en;
  wire  [6:0]             bist_wr_addr;
  wire  [63:0]            bist_wr_data;
  wire  [63:0]            bist_wr_mask;
  wire  [MACROS*64-1:0]   rd_data_all;

  aar_partition_bist #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .start        (start),
    .busy         (busy),
    .done         (done),
    .fail         (fail),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .rd_data_all  (rd_data_all)
  );

  // Macros behind their wrappers, functional side idle
  genvar macro;
  generate
    for (macro = 0; macro < MACROS; macro = macro + 1) begin : gen_macro
      aar_regfile u_regfile (
        .clk          (clk),
        .rd_en        (1'b0),
        .rd_addr      (7'd0),
        .rd_data      (rd_data_all[64*macro +: 64]),
        .wr_en        (1'b0),
        .wr_addr      (7'd0),
        .wr_data      (64'd0),
        .wr_mask      (64'd0),
        .bist_mode    (bist_mode),
        .bist_rd_en   (bist_rd_en),
        .bist_rd_addr (bist_rd_addr),
        .bist_wr_en   (bist_wr_en),
        .bist_wr_addr (bist_wr_addr),
        .bist_wr_data (bist_wr_data),
        .bist_wr_mask (bist_wr_mask)
      );
    end
  endgenerate

  // Count operations and gated clock edges
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int clashes = 0;
  int dones = 0;
  int gated_edges = 0;

  always @(posedge clk) begin
    if (bist_rd_en)
      reads++;
    if (bist_wr_en)
      writes++;
    if (bist_rd_en && bist_wr_en && bist_rd_addr == bist_wr_addr)
      clashes++;
    if (done)
      dones++;
    if ((bist_rd_en || bist_wr_en) && !bist_mode) begin
      $display("ERROR: macro access without bist_mode");
      errors++;
    end
  end

  always @(posedge dut.test_clk)
    gated_edges++;

  // Run one test and check its result
  task automatic run_test(input string name, input logic [MACROS-1:0] want);
    int cycles;
    reads = 0;
    writes = 0;
    clashes = 0;
    dones = 0;
    start = 1'b1;
    @(posedge clk);
    #0.1;
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 2000) begin
      if (!busy) begin
        $display("ERROR: %s: busy low before done", name);
        errors++;
      end
      @(posedge clk);
      #0.1;
      cycles++;
    end
    $display("%s: done after %0d cycles, %0d reads and %0d writes per macro, fail %b", name, cycles, reads, writes, fail);
    if (cycles != TEST_CYCLES) begin
      $display("ERROR: %s: test took %0d cycles, expected %0d", name, cycles, TEST_CYCLES);
      errors++;
    end
    if (reads != 640 || writes != 640) begin
      $display("ERROR: %s: %0d reads and %0d writes, expected 640 each", name, reads, writes);
      errors++;
    end
    if (clashes != 0) begin
      $display("ERROR: %s: %0d reads of a word written in the same cycle", name, clashes);
      errors++;
    end
    if (busy) begin
      $display("ERROR: %s: busy still high with done", name);
      errors++;
    end
    if (fail !== want) begin
      $display("ERROR: %s: fail %b, expected %b", name, fail, want);
      errors++;
    end
    repeat (20) @(posedge clk);
    #0.1;
    if (dones != 1) begin
      $display("ERROR: %s: %0d done pulses", name, dones);
      errors++;
    end
    if (fail !== want) begin
      $display("ERROR: %s: fail not held", name);
      errors++;
    end
  endtask

  initial begin
    logic [MACROS-1:0] want;
    int edges;
    if (!$value$plusargs("expect_fail=%h", want))
      want = '0;
    $display("aar_bist_tb: expecting fail %b", want);

    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;

    // Clock gated while idle
    edges = gated_edges;
    repeat (50) @(posedge clk);
    #0.1;
    if (gated_edges != edges) begin
      $display("ERROR: %0d clock edges while idle", gated_edges - edges);
      errors++;
    end

    // Two tests in a row
    run_test("first test", want);
    run_test("second test", want);

    // Reset in the middle of a test, then a full test
    start = 1'b1;
    @(posedge clk);
    #0.1;
    start = 1'b0;
    repeat (300) @(posedge clk);
    #0.1;
    dones = 0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (800) @(posedge clk);
    #0.1;
    if (busy || bist_mode || dones != 0 || fail != '0) begin
      $display("ERROR: reset did not abort the test");
      errors++;
    end
    $display("reset during a test: busy %b, done pulses %0d, fail %b", busy, dones, fail);
    run_test("test after reset", want);

    edges = gated_edges;
    repeat (50) @(posedge clk);
    #0.1;
    if (gated_edges != edges) begin
      $display("ERROR: %0d clock edges after the test", gated_edges - edges);
      errors++;
    end

    $display("aar_bist_tb: %0d errors", errors);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("ERROR: watchdog expired");
    $display("TEST FAIL");
    $finish;
  end

endmodule
