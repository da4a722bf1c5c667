// Double tile buffer

module aar_tile_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_enable,

  // gather side
  input  wire         write_valid,
  input  wire [127:0] write_data,
  output wire         write_ready,
  output wire         tile_complete,

  // stream side
  input  wire         read_request,
  output wire         read_issue,
  output reg          read_valid,
  output wire [127:0] read_data,
  output reg          read_last,
  output wire         idle,

  // memory test
  input  wire         bist_start,
  output wire         bist_done,
  output wire [1:0]   bist_fail
);

  reg        write_select;
  reg        read_select;
  reg  [1:0] full;
  reg  [7:0] write_address;
  reg  [7:0] read_address;
  reg        read_from;

  wire         write = write_valid & write_ready;
  wire [1:0]   ram_write;
  wire [1:0]   ram_read;
  wire [127:0] ram_data_0;
  wire [127:0] ram_data_1;
  wire         bist_mode;
  wire         bist_enable;
  wire         bist_write_enable;
  wire [7:0]   bist_address;
  wire         bist_write_bit;

  // Steer gather writes and stream reads
  assign write_ready   = ~full[write_select];
  assign read_issue    = read_request & full[read_select];
  assign tile_complete = write & (write_address == 8'd255);

  assign ram_write[0] = write & ~write_select;
  assign ram_write[1] = write & write_select;
  assign ram_read[0]  = read_issue & ~read_select;
  assign ram_read[1]  = read_issue & read_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_select  <= 1'b0;
      read_select   <= 1'b0;
      full          <= 2'b00;
      write_address <= 8'd0;
      read_address  <= 8'd0;
      read_valid    <= 1'b0;
      read_last     <= 1'b0;
    end else begin
      if (write)
        write_address <= write_address + 8'd1;
      if (tile_complete)
        write_select <= ~write_select;

      if (read_issue)
        read_address <= read_address + 8'd1;
      if (read_issue & (read_address == 8'd255))
        read_select <= ~read_select;

      full <= (full | (ram_write & {2{write_address == 8'd255}}))
            & ~(ram_read & {2{read_address == 8'd255}});

      read_valid <= read_issue;
      if (read_issue)
        read_last <= read_address == 8'd255;
    end
  end

  // Remember where the read data comes from
  always @(posedge clk) begin
    if (read_issue)
      read_from <= read_select;
  end

  assign read_data = read_from ? ram_data_1 : ram_data_0;
  assign idle      = (full == 2'b00) & ~read_valid;

  // Buffers
  aar_tile_ram u_ram_0 (
    .clk          (clk),
    .en           (ram_write[0] | ram_read[0]),
    .wr_en        (ram_write[0]),
    .addr         (ram_read[0] ? read_address : write_address),
    .wr_data      (write_data),
    .rd_data      (ram_data_0),
    .bist_mode    (bist_mode),
    .bist_en      (bist_enable),
    .bist_wr_en   (bist_write_enable),
    .bist_addr    (bist_address),
    .bist_wr_data ({128{bist_write_bit}})
  );

  aar_tile_ram u_ram_1 (
    .clk          (clk),
    .en           (ram_write[1] | ram_read[1]),
    .wr_en        (ram_write[1]),
    .addr         (ram_read[1] ? read_address : write_address),
    .wr_data      (write_data),
    .rd_data      (ram_data_1),
    .bist_mode    (bist_mode),
    .bist_en      (bist_enable),
    .bist_wr_en   (bist_write_enable),
    .bist_addr    (bist_address),
    .bist_wr_data ({128{bist_write_bit}})
  );

  // March test of both buffers
  aar_tile_buffer_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (bist_start),
    .done         (bist_done),
    .fail         (bist_fail),
    .busy         (bist_mode),
    .enable       (bist_enable),
    .write_enable (bist_write_enable),
    .address      (bist_address),
    .write_bit    (bist_write_bit),
    .read_data_0  (ram_data_0),
    .read_data_1  (ram_data_1)
  );

endmodule
