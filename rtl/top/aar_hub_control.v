// Hub tile gate and memory test sequence

module aar_hub_control (
  input  wire        clk,
  input  wire        rst_n,

  // fragment port
  input  wire        beat_accept,
  input  wire        beat_tile_end,
  output wire        gate_open_next,

  // partitions
  output reg         partition_rst_n,
  input  wire [3:0]  in_open,
  output reg  [29:0] cfg_clear_color,
  output reg  [15:0] cfg_tolerance,
  output reg         partition_bist_start,
  input  wire [3:0]  partition_bist_done,
  input  wire [31:0] partition_bist_fail,

  // tile buffers and stream
  input  wire        tile_complete,
  input  wire        output_idle,
  input  wire        buffer_bist_done,
  input  wire [1:0]  buffer_bist_fail,

  // register ring
  input  wire [29:0] ring_clear_color,
  input  wire [15:0] ring_tolerance,
  input  wire        ring_update,
  input  wire        bist_request,
  output reg         bist_done,
  output reg  [33:0] bist_fail
);

  localparam STATE_WAIT_OPEN  = 2'd0;
  localparam STATE_OPEN       = 2'd1;
  localparam STATE_TEST_DRAIN = 2'd2;
  localparam STATE_TEST_RUN   = 2'd3;

  reg  [1:0] state;
  reg  [1:0] state_next;
  reg  [3:0] open_seen;
  reg        tile_open;
  reg        test_pending;
  reg        update_pending;
  reg  [1:0] tiles_in_flight;
  reg  [3:0] partition_done_seen;
  reg        buffer_done_seen;

  wire       tile_end_accept = beat_accept & beat_tile_end;
  wire       all_open        = &open_seen;
  wire       drained         = (tiles_in_flight == 2'd0) & output_idle;
  wire       test_finished   = (&partition_done_seen) & buffer_done_seen;
  wire       gate_release    = ((state == STATE_WAIT_OPEN) & all_open & ~test_pending)
                             | ((state == STATE_TEST_RUN) & test_finished);

  // Choose the next state
  always @(*) begin
    state_next = state;
    case (state)
      STATE_OPEN: begin
        if (tile_end_accept)
          state_next = STATE_WAIT_OPEN;
        else if (test_pending & ~tile_open & ~beat_accept)
          state_next = STATE_TEST_DRAIN;
      end
      STATE_WAIT_OPEN: begin
        if (all_open)
          state_next = test_pending ? STATE_TEST_DRAIN : STATE_OPEN;
      end
      STATE_TEST_DRAIN: begin
        if (drained)
          state_next = STATE_TEST_RUN;
      end
      default: begin
        if (test_finished)
          state_next = STATE_OPEN;
      end
    endcase
  end

  assign gate_open_next = state_next == STATE_OPEN;

  // Copy the core reset for the partitions
  always @(posedge clk) begin
    partition_rst_n <= rst_n;
  end

  // Track the tile gate
  always @(posedge clk) begin
    if (!rst_n) begin
      state           <= STATE_WAIT_OPEN;
      open_seen       <= 4'd0;
      tile_open       <= 1'b0;
      tiles_in_flight <= 2'd0;
    end else begin
      state <= state_next;

      if (state == STATE_WAIT_OPEN)
        open_seen <= open_seen | in_open;
      else
        open_seen <= 4'd0;

      if (beat_accept)
        tile_open <= ~beat_tile_end;

      tiles_in_flight <= tiles_in_flight + {1'b0, tile_end_accept} - {1'b0, tile_complete};
    end
  end

  // Apply a committed configuration between tiles
  always @(posedge clk) begin
    if (!rst_n) begin
      update_pending  <= 1'b0;
      cfg_clear_color <= 30'd0;
      cfg_tolerance   <= 16'd0;
    end else begin
      if (ring_update)
        update_pending <= 1'b1;
      else if (gate_release)
        update_pending <= 1'b0;

      if (gate_release & update_pending) begin
        cfg_clear_color <= ring_clear_color;
        cfg_tolerance   <= ring_tolerance;
      end
    end
  end

  // Run the memory test
  always @(posedge clk) begin
    if (!rst_n) begin
      test_pending         <= 1'b0;
      partition_bist_start <= 1'b0;
      partition_done_seen  <= 4'd0;
      buffer_done_seen     <= 1'b0;
      bist_done            <= 1'b0;
    end else begin
      if (bist_request)
        test_pending <= 1'b1;
      else if (state == STATE_TEST_RUN & test_finished)
        test_pending <= 1'b0;

      partition_bist_start <= (state == STATE_TEST_DRAIN) & drained;

      if (state == STATE_TEST_RUN) begin
        partition_done_seen <= partition_done_seen | partition_bist_done;
        buffer_done_seen    <= buffer_done_seen | buffer_bist_done;
      end else begin
        partition_done_seen <= 4'd0;
        buffer_done_seen    <= 1'b0;
      end

      bist_done <= (state == STATE_TEST_RUN) & test_finished;
    end
  end

  // Report the failing macros with the done pulse
  always @(posedge clk) begin
    if ((state == STATE_TEST_RUN) & test_finished)
      bist_fail <= {buffer_bist_fail, partition_bist_fail};
  end

endmodule
