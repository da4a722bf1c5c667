`timescale 1ns/1ps

// Four-state reset testbench

module four_state_tb;

  localparam CLK_HALF_NS = 0.5;
  localparam RING_HALF_NS = 5.0;
  localparam RING_PHASE_NS = 0.3;

  // Reset for 50 clk cycles, over the 40 clk and 4 ring_clk cycles that
  // both resets need
  localparam RESET_CYCLES = 50;
  localparam RUN_CYCLES = 400;

  // Test mode is raised and lowered again while both resets are low, each
  // time for two ring_clk cycles
  localparam TEST_MODE_RISE = 10;
  localparam TEST_MODE_FALL = 30;

  reg clk = 1'b0;
  reg rst_n;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg driven = 1'b0;
  integer cycle = 0;
  integer check_from;

  always #(CLK_HALF_NS) clk = ~clk;

`ifdef LEVEL_TOP
  localparam OUTPUTS = 4;

  reg ring_clk = 1'b0;
  reg ring_rst_n;
  wire frag_ready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ring_out_valid;
  wire [127:0] m_axis_tdata;
  wire [7:0] ring_out_data;
  wire [19:0] scan_out;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  `DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .frag_valid     (1'b0),
    .frag_data      (512'd0),
    .frag_ready     (frag_ready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  wire [OUTPUTS-1:0] controls = {ring_out_valid, m_axis_tlast, m_axis_tvalid, frag_ready};
  wire started = frag_ready;

  // Synchronous resets at the reset synchronizers' selects
  wire core_select = `CORE_SELECT;
  wire ring_select = `RING_SELECT;
  integer core_select_unknown = 0;
  integer ring_select_unknown = 0;

  always @(core_select or driven)
    if (driven && core_select !== 1'b0 && core_select !== 1'b1) begin
      core_select_unknown = core_select_unknown + 1;
      $display("FOUR_STATE unknown core select = %b at %0t in cycle %0d", core_select, $time, cycle);
    end

  always @(ring_select or driven)
    if (driven && ring_select !== 1'b0 && ring_select !== 1'b1) begin
      ring_select_unknown = ring_select_unknown + 1;
      $display("FOUR_STATE unknown ring select = %b at %0t in cycle %0d", ring_select, $time, cycle);
    end

  function [8*16-1:0] control_name;
    input integer index;
    case (index)
      0: control_name = "frag_ready";
      1: control_name = "m_axis_tvalid";
      2: control_name = "m_axis_tlast";
      default: control_name = "ring_out_valid";
    endcase
  endfunction
`else
  localparam OUTPUTS = 12;

  wire in_credit;
  wire in_open;
  wire px_valid;
  wire bist_done;
  wire [7:0] bist_fail;
  wire [29:0] px_color;
  wire [3:0] scan_out;

  `DUT dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (4'd0),
    .scan_out        (scan_out),
    .in_valid        (1'b0),
    .in_tile_end     (1'b0),
    .in_pixel        (8'd0),
    .in_depth        (24'd0),
    .in_coverage     (6'd0),
    .in_color        (30'd0),
    .in_credit       (in_credit),
    .in_open         (in_open),
    .px_valid        (px_valid),
    .px_color        (px_color),
    .px_credit       (1'b0),
    .cfg_clear_color (30'd0),
    .cfg_tolerance   (16'd0),
    .bist_start      (1'b0),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  wire [OUTPUTS-1:0] controls = {bist_fail, bist_done, px_valid, in_open, in_credit};
  wire started = in_open;

  function [8*16-1:0] control_name;
    input integer index;
    case (index)
      0: control_name = "in_credit";
      1: control_name = "in_open";
      2: control_name = "px_valid";
      3: control_name = "bist_done";
      4: control_name = "bist_fail[0]";
      5: control_name = "bist_fail[1]";
      6: control_name = "bist_fail[2]";
      7: control_name = "bist_fail[3]";
      8: control_name = "bist_fail[4]";
      9: control_name = "bist_fail[5]";
      10: control_name = "bist_fail[6]";
      default: control_name = "bist_fail[7]";
    endcase
  endfunction
`endif

  // Track the last cycle in which each output was unknown
  integer last_unknown [0:OUTPUTS-1];
  integer started_at = -1;
  integer watched;
  integer index;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1)
      last_unknown[index] = -1;
  end

  always @(negedge clk) begin
    for (watched = 0; watched < OUTPUTS; watched = watched + 1)
      if (controls[watched] !== 1'b0 && controls[watched] !== 1'b1) begin
        last_unknown[watched] = cycle;
        if (cycle >= check_from)
          $display("FOUR_STATE unknown %0s = %b in cycle %0d", control_name(watched), controls[watched], cycle);
      end
    if (started === 1'b1 && started_at < 0)
      started_at = cycle;
    cycle = cycle + 1;
  end

  initial begin
    if (!$value$plusargs("check_from=%d", check_from)) begin
      $display("FOUR_STATE ERROR: +check_from is needed");
      $finish;
    end
    $display("FOUR_STATE reset for %0d cycles, run %0d more, check from cycle %0d",
             RESET_CYCLES, RUN_CYCLES, check_from);

    // Assert both resets from unknown, so that the asynchronous ones see an edge
    #(CLK_HALF_NS / 4);
    rst_n = 1'b0;
`ifdef LEVEL_TOP
    ring_rst_n = 1'b0;
`endif
    #(CLK_HALF_NS / 4);
    driven = 1'b1;

`ifdef LEVEL_TOP
    // Enter and leave test mode while both resets are low
    repeat (TEST_MODE_RISE) @(posedge clk);
    #(CLK_HALF_NS / 2);
    test_mode = 1'b1;
    $display("FOUR_STATE test mode raised in cycle %0d", cycle);
    repeat (TEST_MODE_FALL - TEST_MODE_RISE) @(posedge clk);
    #(CLK_HALF_NS / 2);
    test_mode = 1'b0;
    $display("FOUR_STATE test mode lowered in cycle %0d", cycle);
    repeat (RESET_CYCLES - TEST_MODE_FALL) @(posedge clk);
`else
    repeat (RESET_CYCLES) @(posedge clk);
`endif

    // Release both resets away from the clock edges
    #(CLK_HALF_NS / 2);
    rst_n = 1'b1;
`ifdef LEVEL_TOP
    ring_rst_n = 1'b1;
`endif
    $display("FOUR_STATE reset released in cycle %0d", cycle);

    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #(CLK_HALF_NS / 2);

    // Report every output and when the block opened
    for (index = 0; index < OUTPUTS; index = index + 1)
      $display("FOUR_STATE output %0s %0d %b", control_name(index), last_unknown[index], controls[index]);
`ifdef LEVEL_TOP
    $display("FOUR_STATE select core %0d %b", core_select_unknown, core_select);
    $display("FOUR_STATE select ring %0d %b", ring_select_unknown, ring_select);
`endif
    $display("FOUR_STATE opened %0d", started_at);
    $display("FOUR_STATE DONE");
    $finish;
  end

endmodule
