// Register ring node

module aar_ring_node (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  // The ring reset synchronizer's own flop, which gates ring_out_valid
  input  wire        ring_sync_rst_n,
  input  wire        test_enable,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output reg  [7:0]  ring_out_data,
  input  wire        core_rst_n,
  output reg  [29:0] held_color,
  output reg  [15:0] held_tolerance,
  output reg         commit_toggle,
  output reg         reload_toggle,
  output reg         test_request,
  input  wire        test_acknowledge,
  input  wire [33:0] test_result
);

  localparam BIST_IDLE    = 2'd0;
  localparam BIST_RUNNING = 2'd1;
  localparam BIST_DONE    = 2'd2;
  localparam BIST_ABORTED = 2'd3;

  reg         rst_n;
  reg         core_running_last;
  reg         in_valid;
  reg  [7:0]  in_data;
  reg  [1:0]  position;
  reg         addressed;
  reg  [7:0]  command;
  reg         out_valid;
  reg  [7:0]  read_data;
  reg  [29:0] shadow_color;
  reg  [15:0] shadow_tolerance;
  reg  [1:0]  bist_state;
  reg  [33:0] failures;
  wire        core_running;
  wire        acknowledge_seen;
  wire        bank_clk;

  // Reset the node from a registered copy of the synchronizer output.
  // Its assertion is asynchronous, and a held register that loaded on an
  // edge straddled by it could keep a torn value.
  always @(posedge ring_clk) begin
    rst_n <= ring_rst_n;
  end

  // Synchronize the core side
  aar_sync_bit u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  aar_sync_bit u_acknowledge_sync (
    .clk (ring_clk),
    .d   (test_acknowledge),
    .q   (acknowledge_seen)
  );

  // Flip the reload toggle when the core leaves reset. The core then copies
  // the held registers behind a synchronized toggle, never at an edge that a
  // commit or a clear could straddle.
  always @(posedge ring_clk) begin
    core_running_last <= core_running;
  end

  wire core_release = core_running & ~core_running_last;
  wire clear_held   = ~rst_n & ~core_running;

  // Take bytes
  always @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data  <= ring_in_data;
  end

  // Count bytes into packets
  always @(posedge ring_clk) begin
    if (!rst_n)
      position <= 2'd0;
    else if (in_valid)
      position <= (position == 2'd2) ? 2'd0 : position + 2'd1;
  end

  // Keep the hop and command
  always @(posedge ring_clk) begin
    if (in_valid & (position == 2'd0))
      addressed <= in_data == 8'd0;
    if (in_valid & (position == 2'd1))
      command <= in_data;
  end

  wire [6:0] address    = command[6:0];
  wire       action     = rst_n & in_valid & (position == 2'd2) & addressed;
  wire       write      = action & command[7];
  wire       commit     = write & (address == 7'h06);
  wire       bist_start = write & (address == 7'h08) & in_data[0] & (bist_state != BIST_RUNNING);
  wire       capture    = (bist_state == BIST_RUNNING) & test_request & core_running & acknowledge_seen;

  // Gate the register bank
  aar_clock_gate u_bank_gate (
    .clk         (ring_clk),
    .enable      (~rst_n | action | core_release | capture),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // Shadow registers
  // A ring reset loads them with the held configuration, so that they read
  // back what the core uses.
  always @(posedge bank_clk) begin
    if (!rst_n) begin
      shadow_color     <= clear_held ? 30'd0 : held_color;
      shadow_tolerance <= clear_held ? 16'd0 : held_tolerance;
    end else if (write) begin
      case (address)
        7'h00: shadow_color[7:0]       <= in_data;
        7'h01: shadow_color[15:8]      <= in_data;
        7'h02: shadow_color[23:16]     <= in_data;
        7'h03: shadow_color[29:24]     <= in_data[5:0];
        7'h04: shadow_tolerance[7:0]   <= in_data;
        7'h05: shadow_tolerance[15:8]  <= in_data;
        default: ;
      endcase
    end
  end

  // Held configuration
  // Clear it only when both resets are seen, so that a reset of one domain
  // alone keeps the configuration.
  always @(posedge bank_clk) begin
    if (clear_held) begin
      held_color     <= 30'd0;
      held_tolerance <= 16'd0;
      commit_toggle  <= 1'b0;
      reload_toggle  <= 1'b0;
    end else begin
      if (commit) begin
        held_color     <= shadow_color;
        held_tolerance <= shadow_tolerance;
        commit_toggle  <= ~commit_toggle;
      end
      if (core_release)
        reload_toggle <= ~reload_toggle;
    end
  end

  // Run the test handshake
  always @(posedge ring_clk) begin
    if (!rst_n) begin
      bist_state   <= BIST_IDLE;
      test_request <= 1'b0;
    end else if (bist_start) begin
      bist_state   <= core_running ? BIST_RUNNING : BIST_ABORTED;
      test_request <= core_running;
    end else if (bist_state == BIST_RUNNING) begin
      if (test_request & ~core_running) begin
        bist_state   <= BIST_ABORTED;
        test_request <= 1'b0;
      end else if (capture) begin
        test_request <= 1'b0;
      end else if (~test_request & ~acknowledge_seen) begin
        bist_state <= BIST_DONE;
      end
    end
  end

  // Failing macros
  always @(posedge bank_clk) begin
    if (!rst_n | bist_start)
      failures <= 34'd0;
    else if (capture)
      failures <= test_result;
  end

  // Read registers
  always @(*) begin
    case (address)
      7'h00:   read_data = shadow_color[7:0];
      7'h01:   read_data = shadow_color[15:8];
      7'h02:   read_data = shadow_color[23:16];
      7'h03:   read_data = {2'b00, shadow_color[29:24]};
      7'h04:   read_data = shadow_tolerance[7:0];
      7'h05:   read_data = shadow_tolerance[15:8];
      7'h06:   read_data = {7'd0, commit_toggle};
      7'h09:   read_data = {5'd0, |failures, bist_state};
      7'h10:   read_data = failures[7:0];
      7'h11:   read_data = failures[15:8];
      7'h12:   read_data = failures[23:16];
      7'h13:   read_data = failures[31:24];
      7'h14:   read_data = {6'd0, failures[33:32]};
      default: read_data = 8'd0;
    endcase
  end

  // Forward bytes
  always @(posedge ring_clk) begin
    out_valid <= rst_n & in_valid;
    if (position == 2'd0)
      ring_out_data <= in_data - 8'd1;
    else if ((position == 2'd2) & addressed & ~command[7])
      ring_out_data <= read_data;
    else
      ring_out_data <= in_data;
  end

  assign ring_out_valid = out_valid & ring_sync_rst_n;

endmodule
