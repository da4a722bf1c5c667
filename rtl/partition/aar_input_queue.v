// Partition input queue

module aar_input_queue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        in_valid,
  input  wire        in_tile_end,
  input  wire [7:0]  in_pixel,
  input  wire [23:0] in_depth,
  input  wire [5:0]  in_coverage,
  input  wire [29:0] in_color,
  output reg         in_credit,

  output wire        head_valid,
  output wire        head_tile_end,
  output wire [7:0]  head_pixel,
  output wire [23:0] head_depth,
  output wire [5:0]  head_coverage,
  output wire [29:0] head_color,
  input  wire        pop
);

  localparam DEPTH = 16;
  localparam WIDTH = 69;

  // Port register
  reg             port_valid;
  reg [WIDTH-1:0] port_transfer;

  always @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid)
      port_transfer <= {in_tile_end, in_pixel, in_depth, in_coverage, in_color};
  end

  // Storage and pointers
  reg [WIDTH-1:0] storage [0:DEPTH-1];
  reg [4:0]       write_pointer;
  reg [4:0]       read_pointer;

  // Head register, loaded from storage whenever it is empty or popped.
  // It keeps the storage read mux out of the issue stage's bounds adder.
  reg             head_full;
  reg [WIDTH-1:0] head_transfer;

  wire stored = write_pointer != read_pointer;
  wire load   = stored & (~head_full | pop);

  always @(posedge clk) begin
    if (port_valid)
      storage[write_pointer[3:0]] <= port_transfer;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
    end else begin
      if (port_valid)
        write_pointer <= write_pointer + 5'd1;
      if (load)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      head_full <= 1'b0;
    else if (load)
      head_full <= 1'b1;
    else if (pop)
      head_full <= 1'b0;
  end

  always @(posedge clk) begin
    if (load)
      head_transfer <= storage[read_pointer[3:0]];
  end

  // Head of the queue
  assign head_valid = head_full;
  assign {head_tile_end, head_pixel, head_depth, head_coverage, head_color} = head_transfer;

  // Return one credit for every entry that leaves storage
  always @(posedge clk) begin
    if (!rst_n)
      in_credit <= 1'b0;
    else
      in_credit <= load;
  end

endmodule
