// Ring core port

module aar_ring_core_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [29:0] held_color,
  input  wire [15:0] held_tolerance,
  input  wire        commit_toggle,
  input  wire        reload_toggle,
  input  wire        test_request,
  output reg         test_acknowledge,
  output reg  [33:0] test_result,
  output reg  [29:0] cfg_clear_color,
  output reg  [15:0] cfg_tolerance,
  output reg         cfg_update,
  output reg         bist_request,
  input  wire        bist_done,
  input  wire [33:0] bist_fail
);

  wire commit_seen;
  wire reload_seen;
  wire request_seen;
  reg  commit_last;
  reg  reload_last;
  reg  request_last;

  // Synchronize the ring toggles
  aar_sync_bit u_commit_sync (
    .clk (clk),
    .d   (commit_toggle),
    .q   (commit_seen)
  );

  aar_sync_bit u_reload_sync (
    .clk (clk),
    .d   (reload_toggle),
    .q   (reload_seen)
  );

  aar_sync_bit u_request_sync (
    .clk (clk),
    .d   (test_request),
    .q   (request_seen)
  );

  // Follow the synchronized toggles
  // These followers run through the core reset, so that a change that
  // lands during the reset is absorbed and never copied afterwards.
  always @(posedge clk) begin
    commit_last  <= commit_seen;
    reload_last  <= reload_seen;
    request_last <= request_seen;
  end

  wire copy = (commit_seen ^ commit_last) | (reload_seen ^ reload_last);

  // Copy the held configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_clear_color <= 30'd0;
      cfg_tolerance   <= 16'd0;
      cfg_update      <= 1'b0;
    end else begin
      cfg_update <= copy;
      if (copy) begin
        cfg_clear_color <= held_color;
        cfg_tolerance   <= held_tolerance;
      end
    end
  end

  // Start a test on a rising request
  always @(posedge clk) begin
    if (!rst_n)
      bist_request <= 1'b0;
    else
      bist_request <= request_seen & ~request_last;
  end

  // Acknowledge while the request stays up
  always @(posedge clk) begin
    if (!rst_n)
      test_acknowledge <= 1'b0;
    else
      test_acknowledge <= request_seen & (test_acknowledge | bist_done);
  end

  // Hold the result for the ring
  always @(posedge clk) begin
    if (bist_done)
      test_result <= bist_fail;
  end

endmodule
