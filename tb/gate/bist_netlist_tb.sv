`timescale 1ns/1ps

// Memory test from the register ring

module bist_netlist_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 0.3;
  localparam int MACROS = 34;

  // Both resets for 12 ring_clk cycles, over the 40 clk and 4 ring_clk
  // cycles of the specification
  localparam real RESET_NS = 120.0;

  // The ring half must see the core's release before a start, or the test
  // reads aborted at once
  localparam int SETTLE_RING_CYCLES = 100;

  // The tile buffer test alone takes 2,560 clk cycles
  localparam int TILE_TEST_CYCLES = 2560;
  localparam int POLL_LIMIT_RING_CYCLES = 2000;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  wire frag_ready;
  wire m_axis_tvalid;
  wire [127:0] m_axis_tdata;
  wire m_axis_tlast;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [19:0] scan_out;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Results
  int errors = 0;
  int core_cycle = 0;
  bit checking = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk)
    core_cycle <= core_cycle + 1;

  // Watch the core's outputs
  // No fragment is offered, so the stream must stay idle, and frag_ready
  // is low exactly while the test holds the tile gate.
  int ready_low_cycles = 0;
  int ready_low_longest = 0;
  int stream_beats = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ((frag_ready ^ m_axis_tvalid ^ ring_out_valid) === 1'bx)
        fail($sformatf("unknown control output: frag_ready %b, m_axis_tvalid %b, ring_out_valid %b",
             frag_ready, m_axis_tvalid, ring_out_valid));
      if (m_axis_tvalid === 1'b1)
        stream_beats++;
      if (frag_ready === 1'b0) begin
        ready_low_cycles++;
        if (ready_low_cycles > ready_low_longest)
          ready_low_longest = ready_low_cycles;
      end else begin
        ready_low_cycles = 0;
      end
    end
  end

  // Ring driver
  // A byte is driven at the falling edge of its cycle and taken at the
  // rising edge that ends it. The forwarded byte is sampled two cycles later,
  // at the falling edge.
  logic [7:0] sent [3];
  logic [7:0] forwarded [3];
  bit forwarded_valid [3];

  task automatic ring_packet(logic [7:0] hop, logic [7:0] control, logic [7:0] data);
    sent[0] = hop;
    sent[1] = control;
    sent[2] = data;
    for (int index = 0; index < 5; index++) begin
      @(negedge ring_clk);
      if (index >= 2) begin
        forwarded[index - 2] = ring_out_data;
        forwarded_valid[index - 2] = ring_out_valid;
      end
      ring_in_valid = (index < 3);
      ring_in_data = (index < 3) ? sent[index] : 8'd0;
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // Check forwarding of the hop count and the control byte
    for (int index = 0; index < 3; index++)
      if (forwarded_valid[index] !== 1'b1)
        fail($sformatf("byte %0d of packet %02h %02h %02h not forwarded", index, hop, control, data));
    if (forwarded[0] !== hop - 8'd1)
      fail($sformatf("hop count %02h forwarded as %02h", hop, forwarded[0]));
    if (forwarded[1] !== control)
      fail($sformatf("control byte %02h forwarded as %02h", control, forwarded[1]));
  endtask

  task automatic ring_write(logic [6:0] address, logic [7:0] value);
    ring_packet(8'd0, {1'b1, address}, value);
    if (forwarded[2] !== value)
      fail($sformatf("write data %02h of register %02h forwarded as %02h", value, address, forwarded[2]));
  endtask

  task automatic ring_read(logic [6:0] address, output logic [7:0] value);
    ring_packet(8'd0, {1'b0, address}, 8'd0);
    value = forwarded[2];
  endtask

  task automatic ring_expect(logic [6:0] address, logic [7:0] expected, string what);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %02h reads %02h, expected %02h", what, address, value, expected));
    else
      $display("bist: %s: register %02h reads %02h", what, address, value);
  endtask

  // Expected failure bits
  logic [MACROS-1:0] expected_fail;

  function automatic logic [7:0] expected_register(int address);
    if (address == 8'h14)
      return {6'd0, expected_fail[33:32]};
    return expected_fail[8 * (address - 8'h10) +: 8];
  endfunction

  // Main
  initial begin
    logic [7:0] state;
    int polls;
    int running_reads;
    int start_cycle;
    realtime started;

    if (!$value$plusargs("expect_fail=%h", expected_fail))
      expected_fail = '0;
    $display("bist: expected failures %09h", expected_fail);

    // Both resets
    #(RESET_NS);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    #0.2;
    rst_n = 1'b1;
    $display("bist: resets released, ring at %0.1f ns, core at %0.1f ns", RESET_NS, $realtime);
    repeat (8) @(negedge clk);
    checking = 1'b1;
    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);

    // Registers after both resets
    ring_expect(8'h09, 8'h00, "state after reset");
    for (int address = 8'h10; address <= 8'h14; address++)
      ring_expect(address, 8'h00, "failures after reset");
    if (frag_ready !== 1'b1)
      fail($sformatf("frag_ready is %b after the clearing pass", frag_ready));

    // Send a start addressed to the next block, which must pass unchanged
    ring_packet(8'd1, 8'h88, 8'h01);
    if (forwarded[2] !== 8'h01)
      fail($sformatf("data byte of a packet for the next block forwarded as %02h", forwarded[2]));
    ring_expect(8'h09, 8'h00, "state after a start for the next block");

    // Start the test
    started = $realtime;
    start_cycle = core_cycle;
    ring_write(8'h08, 8'h01);
    $display("bist: start written at %0.1f ns", started);

    // Poll the state until it leaves running
    polls = 0;
    running_reads = 0;
    state = 8'h01;
    while (state[1:0] == 2'd1 && polls < POLL_LIMIT_RING_CYCLES / 5) begin
      ring_read(8'h09, state);
      polls++;
      if (state[1:0] == 2'd1)
        running_reads++;
      if (running_reads > 0 && running_reads % 50 == 0 && state[1:0] == 2'd1)
        $display("bist: running at %0.1f ns", $realtime);
    end
    $display("bist: state %02h after %0d reads as running, %0d clk cycles after the start", state, running_reads,
             core_cycle - start_cycle);
    if (running_reads == 0)
      fail("the state never read as running");
    if (state !== {5'd0, |expected_fail, 2'd2})
      fail($sformatf("state reads %02h, expected %02h", state, {5'd0, |expected_fail, 2'd2}));

    // Failures of every macro
    for (int partition = 0; partition < 4; partition++)
      ring_expect(8'h10 + partition, expected_register(8'h10 + partition),
                  $sformatf("failures of partition %0d", partition));
    ring_expect(8'h14, expected_register(8'h14), "failures of the tile buffers");

    // Outputs during the test
    $display("bist: frag_ready low for %0d clk cycles, %0d stream beats", ready_low_longest, stream_beats);
    if (ready_low_longest < TILE_TEST_CYCLES)
      fail($sformatf("frag_ready low for %0d cycles, shorter than the tile buffer test", ready_low_longest));
    if (stream_beats != 0)
      fail($sformatf("%0d stream beats with no tile sent", stream_beats));
    if (frag_ready !== 1'b1)
      fail($sformatf("frag_ready is %b after the test", frag_ready));

    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(60000.0);
    fail("watchdog: run still going after 60 us");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
