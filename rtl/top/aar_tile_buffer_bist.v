// Tile buffer March C- test

module aar_tile_buffer_bist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  input  wire         start,
  output reg          done,
  output reg  [1:0]   fail,

  // both buffers in parallel
  output reg          busy,
  output wire         enable,
  output wire         write_enable,
  output wire [7:0]   address,
  output wire         write_bit,
  input  wire [127:0] read_data_0,
  input  wire [127:0] read_data_1
);

  reg  [2:0] element;
  reg        second;
  reg  [7:0] word;
  reg        check;
  reg        expect_one;
  reg        last_check;

  wire       gated_clk;
  wire       two_step  = (element != 3'd0) & (element != 3'd5);
  wire       step_done = ~two_step | second;
  wire       downward  = (element == 3'd3) | (element == 3'd4);
  wire       at_end    = downward ? (word == 8'd0) : (word == 8'd255);
  wire       read_step = (element != 3'd0) & ~second;
  wire       last_step = (element == 3'd5) & (word == 8'd255);
  wire [1:0] mismatch;

  // Clock only while testing
  aar_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | check | done | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  always @(posedge gated_clk) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      word    <= 8'd0;
    end else if (start & ~busy) begin
      busy    <= 1'b1;
      element <= 3'd0;
      second  <= 1'b0;
      word    <= 8'd0;
    end else if (busy) begin
      second <= two_step & ~second;

      if (step_done) begin
        if (at_end) begin
          if (element == 3'd5)
            busy <= 1'b0;
          element <= element + 3'd1;
        end

        // The address stays put where the direction turns.
        if (~(at_end & ((element == 3'd2) | (element == 3'd4)))) begin
          if (downward)
            word <= word - 8'd1;
          else
            word <= word + 8'd1;
        end
      end
    end
  end

  assign enable       = busy;
  assign write_enable = busy & ~read_step;
  assign address      = word;
  assign write_bit    = element[0];

  // Compare the read word one cycle later
  assign mismatch[0] = expect_one ? ~(&read_data_0) : (|read_data_0);
  assign mismatch[1] = expect_one ? ~(&read_data_1) : (|read_data_1);

  always @(posedge gated_clk) begin
    if (!rst_n) begin
      check      <= 1'b0;
      last_check <= 1'b0;
      done       <= 1'b0;
      fail       <= 2'b00;
    end else begin
      check      <= busy & read_step;
      last_check <= busy & last_step;
      done       <= last_check;

      if (start & ~busy)
        fail <= 2'b00;
      else if (check)
        fail <= fail | mismatch;
    end
  end

  always @(posedge gated_clk) begin
    expect_one <= ~element[0];
  end

endmodule
