// Entry register file

module aar_regfile (
  input  wire        clk,

  input  wire        rd_en,
  input  wire [6:0]  rd_addr,
  output wire [63:0] rd_data,

  input  wire        wr_en,
  input  wire [6:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire [63:0] wr_mask,

  input  wire        bist_mode,
  input  wire        bist_rd_en,
  input  wire [6:0]  bist_rd_addr,
  input  wire        bist_wr_en,
  input  wire [6:0]  bist_wr_addr,
  input  wire [63:0] bist_wr_data,
  input  wire [63:0] bist_wr_mask
);

  // Select test or functional access
  wire        read_enable   = bist_mode ? bist_rd_en   : rd_en;
  wire [6:0]  read_address  = bist_mode ? bist_rd_addr : rd_addr;
  wire        write_enable  = bist_mode ? bist_wr_en   : wr_en;
  wire [6:0]  write_address = bist_mode ? bist_wr_addr : wr_addr;
  wire [63:0] write_data    = bist_mode ? bist_wr_data : wr_data;
  wire [63:0] write_mask    = bist_mode ? bist_wr_mask : wr_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
