// Tile buffer RAM

module aar_tile_ram (
  input  wire         clk,

  input  wire         en,
  input  wire         wr_en,
  input  wire [7:0]   addr,
  input  wire [127:0] wr_data,
  output wire [127:0] rd_data,

  input  wire         bist_mode,
  input  wire         bist_en,
  input  wire         bist_wr_en,
  input  wire [7:0]   bist_addr,
  input  wire [127:0] bist_wr_data
);

  // Select test or functional access
  wire         chip_enable  = bist_mode ? bist_en      : en;
  wire         write_enable = bist_mode ? bist_wr_en   : wr_en;
  wire [7:0]   address      = bist_mode ? bist_addr    : addr;
  wire [127:0] write_data   = bist_mode ? bist_wr_data : wr_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (rd_data)
  );

endmodule
