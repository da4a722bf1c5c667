// Tile stream output

module aar_stream (
  input  wire         clk,
  input  wire         rst_n,
  // The core reset synchronizer's own flop, asserted asynchronously
  input  wire         port_rst_n,

  // tile buffers
  output wire         read_request,
  input  wire         read_issue,
  input  wire         read_valid,
  input  wire [127:0] read_data,
  input  wire         read_last,
  output wire         empty,

  // AXI4-Stream
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire [127:0] m_axis_tdata,
  output wire         m_axis_tlast
);

  // Three places cover the read latency, so that m_axis_tready reaches
  // only register selects and the read request stays registered.
  reg  [1:0]   count;
  reg  [2:0]   held;
  reg  [127:0] place_0;
  reg  [127:0] place_1;
  reg  [127:0] place_2;
  reg  [2:0]   last;

  wire         pop = held[0] & m_axis_tready;

  assign read_request = count != 2'd3;
  assign empty        = count == 2'd0;

  // Count held words and reads in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      held  <= 3'b000;
    end else begin
      count <= count + {1'b0, read_issue} - {1'b0, pop};

      if (pop)
        held <= {read_valid & held[2], held[2] | (read_valid & held[1]), held[1] | read_valid};
      else
        held <= {held[2] | (read_valid & held[1]), held[1] | (read_valid & held[0]), held[0] | read_valid};
    end
  end

  // Shift toward the output on a pop, fill the first free place
  always @(posedge clk) begin
    if (pop) begin
      place_0 <= held[1] ? place_1 : read_data;
      place_1 <= held[2] ? place_2 : read_data;
      place_2 <= read_data;
    end else if (read_valid) begin
      if (~held[0])
        place_0 <= read_data;
      if (~held[1])
        place_1 <= read_data;
      if (~held[2])
        place_2 <= read_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'b000;
    end else if (pop) begin
      last[0] <= held[1] ? last[1] : read_last;
      last[1] <= held[2] ? last[2] : read_last;
      last[2] <= read_last;
    end else if (read_valid) begin
      if (~held[0])
        last[0] <= read_last;
      if (~held[1])
        last[1] <= read_last;
      if (~held[2])
        last[2] <= read_last;
    end
  end

  assign m_axis_tvalid = held[0] & port_rst_n;
  assign m_axis_tdata  = place_0;
  assign m_axis_tlast  = last[0];

endmodule
