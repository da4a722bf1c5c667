`timescale 1ns/1ps

// Scan shift and capture testbench

module scan_shift_tb;

  localparam WIDTH = `SCAN_WIDTH;
  localparam HALF_NS = 5.0;
  localparam RING_PHASE_NS = 3.0;
  localparam MAX_ROWS = 65536;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [WIDTH-1:0] scan_in = {WIDTH{1'b0}};
  wire [WIDTH-1:0] scan_out;

  reg [WIDTH-1:0] patterns [0:MAX_ROWS-1];
  reg [WIDTH-1:0] ring_chains;
  reg [8*512-1:0] pattern_file;
  integer cycles;
  integer unload;

`ifdef LEVEL_TOP
  reg ring_clk = 1'b0;
  reg ring_rst_n = 1'b0;

  `DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .frag_valid     (1'b0),
    .frag_data      (512'd0),
    .frag_ready     (),
    .m_axis_tvalid  (),
    .m_axis_tdata   (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  `DUT dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (1'b0),
    .in_tile_end     (1'b0),
    .in_pixel        (8'd0),
    .in_depth        (24'd0),
    .in_coverage     (6'd0),
    .in_color        (30'd0),
    .in_credit       (),
    .in_open         (),
    .px_valid        (),
    .px_color        (),
    .px_credit       (1'b0),
    .cfg_clear_color (30'd0),
    .cfg_tolerance   (16'd0),
    .bist_start      (1'b0),
    .bist_done       (),
    .bist_fail       ()
  );
`endif

  // Sample the clock's chains in its low phase, then drive their next bits
  task automatic shift;
    input integer ring;
    input integer first;
    input integer count;
    integer row;
    integer index;
    begin
      for (row = first; row < first + count; row = row + 1) begin
        $display("SAMPLE %0s %0d %b", ring ? "ring_clk" : "clk", row, scan_out);
        for (index = 0; index < WIDTH; index = index + 1)
          if (ring_chains[index] == ring)
            scan_in[index] = patterns[row][index];
        #(HALF_NS);
`ifdef LEVEL_TOP
        if (ring)
          ring_clk = 1'b1;
        else
`endif
          clk = 1'b1;
        #(HALF_NS);
`ifdef LEVEL_TOP
        if (ring)
          ring_clk = 1'b0;
        else
`endif
          clk = 1'b0;
      end
    end
  endtask

  // Shift every chain at once, the ring chain on its own clock
  task shift_all;
    input integer first;
    input integer count;
    begin
`ifdef LEVEL_TOP
      fork
        shift(0, first, count);
        begin
          #(RING_PHASE_NS);
          shift(1, first, count);
        end
      join
`else
      shift(0, first, count);
`endif
    end
  endtask

  // Pulse one clock with scan_en low, which is raised again after the edge
  task capture;
    input integer ring;
    begin
      #(HALF_NS) scan_en = 1'b0;
      #(HALF_NS);
`ifdef LEVEL_TOP
      if (ring)
        ring_clk = 1'b1;
      else
`endif
        clk = 1'b1;
      #(HALF_NS);
`ifdef LEVEL_TOP
      if (ring)
        ring_clk = 1'b0;
      else
`endif
        clk = 1'b0;
      #(HALF_NS) scan_en = 1'b1;
      $display("CAPTURE %0s", ring ? "ring_clk" : "clk");
    end
  endtask

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("unload=%d", unload)) begin
      $display("SHIFT ERROR: +patterns, +cycles and +unload are needed");
      $finish;
    end
    if (!$value$plusargs("ring_chains=%h", ring_chains))
      ring_chains = {WIDTH{1'b0}};
    if (cycles + 2 * unload > MAX_ROWS) begin
      $display("SHIFT ERROR: more than %0d rows", MAX_ROWS);
      $finish;
    end
    $readmemb(pattern_file, patterns, 0, cycles + 2 * unload - 1);

    // Reset both domains with scan enabled, then release
    repeat (4) begin
      #(HALF_NS) clk = 1'b1;
`ifdef LEVEL_TOP
      ring_clk = 1'b1;
`endif
      #(HALF_NS) clk = 1'b0;
`ifdef LEVEL_TOP
      ring_clk = 1'b0;
`endif
    end
    rst_n = 1'b1;
`ifdef LEVEL_TOP
    ring_rst_n = 1'b1;
`endif
    #(HALF_NS);

    // Shift
    $display("SHIFT START %0d cycles", cycles);
    shift_all(0, cycles);
    $display("SHIFT DONE");

    // Capture with both resets released
    capture(0);
`ifdef LEVEL_TOP
    capture(1);
`endif
    shift_all(cycles, unload);

    // Capture with each reset asserted from its port, one domain at a time.
    // The resets change only while scan_en is high.
    rst_n = 1'b0;
    capture(0);
`ifdef LEVEL_TOP
    rst_n = 1'b1;
    ring_rst_n = 1'b0;
    capture(1);
`endif
    shift_all(cycles + unload, unload);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
