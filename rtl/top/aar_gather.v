// Pixel gather

module aar_gather (
  input  wire         clk,
  input  wire         rst_n,

  // partitions
  input  wire [3:0]   px_valid,
  input  wire [119:0] px_color,
  output reg          px_credit,

  // tile buffers
  output wire         write_valid,
  output wire [127:0] write_data,
  input  wire         write_ready
);

  wire [3:0]   head_valid;
  wire [119:0] head_color;
  wire         pop = write_valid & write_ready;

  genvar part;

  generate
    for (part = 0; part < 4; part = part + 1) begin : g_queue
      aar_gather_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .px_valid   (px_valid[part]),
        .px_color   (px_color[30*part +: 30]),
        .pop        (pop),
        .head_valid (head_valid[part]),
        .head_color (head_color[30*part +: 30])
      );

      assign write_data[32*part +: 32] = {2'b00, head_color[30*part +: 30]};
    end
  endgenerate

  // Write a quad when every partition has its pixel
  assign write_valid = &head_valid;

  // Return one credit to every partition per quad
  always @(posedge clk) begin
    if (!rst_n)
      px_credit <= 1'b0;
    else
      px_credit <= pop;
  end

endmodule
