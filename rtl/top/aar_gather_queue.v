// Gather queue of one partition

module aar_gather_queue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        px_valid,
  input  wire [29:0] px_color,

  input  wire        pop,
  output wire        head_valid,
  output wire [29:0] head_color
);

  reg        landing_valid;
  reg [29:0] landing_color;
  reg [29:0] entry [0:7];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;

  // Land the pixel from the spine
  always @(posedge clk) begin
    if (!rst_n)
      landing_valid <= 1'b0;
    else
      landing_valid <= px_valid;

    if (px_valid)
      landing_color <= px_color;
  end

  // Store the pixel. There is no full check, because the partition's eight
  // credits bound the landing register and the queue together.
  always @(posedge clk) begin
    if (landing_valid)
      entry[write_pointer[2:0]] <= landing_color;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      if (landing_valid)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_color = entry[read_pointer[2:0]];

endmodule
