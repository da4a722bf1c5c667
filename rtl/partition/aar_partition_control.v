// Partition controller

module aar_partition_control (
  input  wire       clk,
  input  wire       rst_n,

  input  wire       head_valid,
  input  wire       head_tile_end,
  output wire       pop,
  input  wire       insert_busy,
  input  wire       insert_drained,

  output wire       resolve_start,
  output reg        epoch,
  input  wire       resolve_open,
  input  wire       resolve_done,

  input  wire       bist_request,
  output wire       bist_start,
  input  wire       bist_finished,

  output wire       clear_en,
  output wire [6:0] clear_address,

  output reg        in_open,
  output reg        bist_done
);

  localparam CLEAR = 3'd0;
  localparam RUN   = 3'd1;
  localparam TILE  = 3'd2;
  localparam TEST  = 3'd3;
  localparam SCRUB = 3'd4;

  reg [2:0] state;
  reg [6:0] address;
  reg       bist_pending;

  // Idle and pass end
  wire idle       = state == RUN && !head_valid && !insert_busy;
  wire clear_last = address == 7'd127;

  assign pop           = state == RUN && head_valid;
  assign resolve_start = insert_drained;
  assign bist_start    = idle && bist_pending;
  assign clear_en      = state == CLEAR || state == SCRUB;
  assign clear_address = address;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      case (state)
        CLEAR: begin
          if (clear_last)
            state <= RUN;
        end
        RUN: begin
          if (pop && head_tile_end)
            state <= TILE;
          else if (bist_start)
            state <= TEST;
        end
        TILE: begin
          if (resolve_done)
            state <= RUN;
        end
        TEST: begin
          if (bist_finished)
            state <= SCRUB;
        end
        SCRUB: begin
          if (clear_last)
            state <= RUN;
        end
        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  // Count the clearing pass
  always @(posedge clk) begin
    if (!rst_n)
      address <= 7'd0;
    else if (clear_en)
      address <= address + 7'd1;
  end

  // Hold a test request until the partition is idle
  always @(posedge clk) begin
    if (!rst_n)
      bist_pending <= 1'b0;
    else if (bist_request)
      bist_pending <= 1'b1;
    else if (bist_start)
      bist_pending <= 1'b0;
  end

  // Toggle the epoch as the resolve pass starts
  always @(posedge clk) begin
    if (!rst_n)
      epoch <= 1'b0;
    else if (resolve_start)
      epoch <= ~epoch;
  end

  // Output pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      in_open   <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      in_open   <= resolve_open || (state == CLEAR && clear_last);
      bist_done <= state == SCRUB && clear_last;
    end
  end

endmodule
