// Fragment port and crossbar

module aar_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  // The core reset synchronizer's own flop, asserted asynchronously
  input  wire         port_rst_n,

  // fragment port
  input  wire         frag_valid,
  output wire         frag_ready,
  // Bits 127:72 of every lane are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [511:0] frag_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // tile gate
  output wire         beat_accept,
  output wire         beat_tile_end,
  input  wire         gate_open_next,

  // spine to the partitions
  output reg  [3:0]   in_valid,
  output reg  [3:0]   in_tile_end,
  output reg  [31:0]  in_pixel,
  output reg  [95:0]  in_depth,
  output reg  [23:0]  in_coverage,
  output reg  [119:0] in_color,
  input  wire [3:0]   in_credit
);

  localparam LANE = 72;

  // Port and skid registers
  reg                 ready;
  reg                 main_valid;
  reg  [4*LANE-1:0]   main_beat;
  reg                 skid_valid;
  reg  [4*LANE-1:0]   skid_beat;
  reg  [3:0]          lane_sent;
  reg  [3:0]          end_sent;

  // Credits
  reg  [3:0]          credit_return;
  reg  [3:0]          credit_ok;
  reg  [4:0]          credit_0;
  reg  [4:0]          credit_1;
  reg  [4:0]          credit_2;
  reg  [4:0]          credit_3;

  wire [4*LANE-1:0]   beat_in;
  wire [4:0]          credit_next_0;
  wire [4:0]          credit_next_1;
  wire [4:0]          credit_next_2;
  wire [4:0]          credit_next_3;
  wire                main_tile_end;
  wire [3:0]          lane_live;
  wire [15:0]         request;
  wire [15:0]         pick;
  wire [3:0]          send;
  wire [3:0]          send_end;
  wire [3:0]          lane_done;
  wire [3:0]          lane_helper;
  wire                main_done;
  wire                main_free;
  wire                skid_valid_next;

  genvar lane;
  genvar part;

  // Keep the used bits of each lane
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_in
      assign beat_in[LANE*lane +: LANE] = frag_data[128*lane +: LANE];
    end
  endgenerate

  // Accept a beat
  assign frag_ready    = ready & port_rst_n;
  assign beat_accept   = frag_valid & frag_ready;
  assign beat_tile_end = frag_data[1:0] == 2'd2;

  // Decode the lanes held in the port register
  assign main_tile_end = main_valid & (main_beat[1:0] == 2'd2);

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      wire [1:0] kind     = main_beat[LANE*lane +: 2];
      wire       x0       = main_beat[LANE*lane + 2];
      wire       y0       = main_beat[LANE*lane + 7];
      wire [5:0] coverage = main_beat[LANE*lane + 36 +: 6];

      assign lane_live[lane] = main_valid & (kind == 2'd1) & ~main_tile_end & ~lane_sent[lane];
      // A coverage of 33 to 63 marks a helper lane (release 1.3): it is
      // steered and counted as before, and passes on coverage 0.
      assign lane_helper[lane] = coverage[5] & (coverage[4:0] != 5'd0);

      for (part = 0; part < 4; part = part + 1) begin : g_owner
        assign request[4*part + lane] = lane_live[lane] & ({y0, x0} == part[1:0]);
      end
    end
  endgenerate

  // Choose the lowest live lane of every owner
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_pick
      wire [3:0] want = request[4*part +: 4];
      wire [3:0] first;

      assign first[0] = want[0];
      assign first[1] = want[1] & ~want[0];
      assign first[2] = want[2] & ~(|want[1:0]);
      assign first[3] = want[3] & ~(|want[2:0]);

      assign pick[4*part +: 4] = first & {4{credit_ok[part]}};
      assign send_end[part]    = main_tile_end & ~end_sent[part] & credit_ok[part];
      assign send[part]        = (|pick[4*part +: 4]) | send_end[part];
    end
  endgenerate

  assign lane_done = pick[3:0] | pick[7:4] | pick[11:8] | pick[15:12];

  // Retire the beat once every lane and marker has gone
  assign main_done = main_valid
                   & ((lane_live & ~lane_done) == 4'd0)
                   & (~main_tile_end | ((~end_sent & ~send_end) == 4'd0));
  assign main_free = ~main_valid | main_done;

  assign skid_valid_next = skid_valid ? ~main_free : (beat_accept & ~main_free);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      lane_sent  <= 4'd0;
      end_sent   <= 4'd0;
    end else begin
      ready      <= gate_open_next & ~skid_valid_next;
      skid_valid <= skid_valid_next;

      if (main_free) begin
        main_valid <= skid_valid | beat_accept;
        lane_sent  <= 4'd0;
        end_sent   <= 4'd0;
      end else begin
        lane_sent  <= lane_sent | lane_done;
        end_sent   <= end_sent | send_end;
      end
    end
  end

  // Load the beat registers
  always @(posedge clk) begin
    if (main_free) begin
      if (skid_valid)
        main_beat <= skid_beat;
      else if (beat_accept)
        main_beat <= beat_in;
    end

    if (~skid_valid & beat_accept & ~main_free)
      skid_beat <= beat_in;
  end

  // Drive the spine registers
  generate
    for (part = 0; part < 4; part = part + 1) begin : g_out
      reg [7:0]  pixel;
      reg [23:0] depth;
      reg [5:0]  coverage;
      reg [29:0] color;
      integer    index;

      always @(*) begin
        pixel    = 8'd0;
        depth    = 24'd0;
        coverage = 6'd0;
        color    = 30'd0;
        for (index = 0; index < 4; index = index + 1) begin
          if (pick[4*part + index]) begin
            pixel    = pixel | {main_beat[LANE*index + 8 +: 4], main_beat[LANE*index + 3 +: 4]};
            depth    = depth | main_beat[LANE*index + 12 +: 24];
            coverage = coverage | (lane_helper[index] ? 6'd0 : main_beat[LANE*index + 36 +: 6]);
            color    = color | main_beat[LANE*index + 42 +: 30];
          end
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          in_valid[part]    <= 1'b0;
          in_tile_end[part] <= 1'b0;
        end else begin
          in_valid[part]    <= send[part];
          in_tile_end[part] <= send_end[part];
        end

        if (send[part]) begin
          in_pixel[8*part +: 8]     <= pixel;
          in_depth[24*part +: 24]   <= depth;
          in_coverage[6*part +: 6]  <= coverage;
          in_color[30*part +: 30]   <= color;
        end
      end
    end
  endgenerate

  // Count credits. The nonzero flag is registered to keep the compare off
  // the lane select path.
  assign credit_next_0 = credit_0 - {4'd0, send[0]} + {4'd0, credit_return[0]};
  assign credit_next_1 = credit_1 - {4'd0, send[1]} + {4'd0, credit_return[1]};
  assign credit_next_2 = credit_2 - {4'd0, send[2]} + {4'd0, credit_return[2]};
  assign credit_next_3 = credit_3 - {4'd0, send[3]} + {4'd0, credit_return[3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
      credit_0      <= 5'd16;
      credit_1      <= 5'd16;
      credit_2      <= 5'd16;
      credit_3      <= 5'd16;
      credit_ok     <= 4'b1111;
    end else begin
      credit_return <= in_credit;
      credit_0      <= credit_next_0;
      credit_1      <= credit_next_1;
      credit_2      <= credit_next_2;
      credit_3      <= credit_next_3;
      credit_ok[0]  <= credit_next_0 != 5'd0;
      credit_ok[1]  <= credit_next_1 != 5'd0;
      credit_ok[2]  <= credit_next_2 != 5'd0;
      credit_ok[3]  <= credit_next_3 != 5'd0;
    end
  end

endmodule
