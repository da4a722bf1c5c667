// Resolve partition

module aar_partition #(
  parameter ENTRIES = 4
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [3:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]             scan_out,

  input  wire                   in_valid,
  input  wire                   in_tile_end,
  input  wire [7:0]             in_pixel,
  input  wire [23:0]            in_depth,
  input  wire [5:0]             in_coverage,
  input  wire [29:0]            in_color,
  output wire                   in_credit,
  output wire                   in_open,

  output wire                   px_valid,
  output wire [29:0]            px_color,
  input  wire                   px_credit,

  input  wire [29:0]            cfg_clear_color,
  input  wire [15:0]            cfg_tolerance,

  input  wire                   bist_start,
  output wire                   bist_done,
  output wire [2*ENTRIES-1:0]   bist_fail
);

  localparam MACROS = 2 * ENTRIES;

  // Pixels between in_open and the end of the read pass, from the hub's
  // latency and the 16 credits
  localparam OPEN_LEAD = 12;

  // Port registers
  reg reset_n;
  reg credit;
  reg bist_request;
  reg [15:0] tolerance;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Register the tolerance, which the hub changes only between tiles,
  // at least six cycles before the next fragment reaches the issue stage.
  always @(posedge clk) begin
    tolerance <= cfg_tolerance;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      credit       <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      credit       <= px_credit;
      bist_request <= bist_start;
    end
  end

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // Clock gates pass the clock on scan_en alone, so capture uses the functional enables
  wire test_enable = scan_en;

  // Input queue
  wire        head_valid;
  wire        head_tile_end;
  wire [7:0]  head_pixel;
  wire [23:0] head_depth;
  wire [5:0]  head_coverage;
  wire [29:0] head_color;
  wire        pop;

  aar_input_queue u_input_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_valid      (in_valid),
    .in_tile_end   (in_tile_end),
    .in_pixel      (in_pixel),
    .in_depth      (in_depth),
    .in_coverage   (in_coverage),
    .in_color      (in_color),
    .in_credit     (in_credit),
    .head_valid    (head_valid),
    .head_tile_end (head_tile_end),
    .head_pixel    (head_pixel),
    .head_depth    (head_depth),
    .head_coverage (head_coverage),
    .head_color    (head_color),
    .pop           (pop)
  );

  // Controller
  wire       insert_busy;
  wire       insert_drained;
  wire       resolve_start;
  wire       epoch;
  wire       resolve_open;
  wire       resolve_done;
  wire       test_start;
  wire       test_done;
  wire       clear_en;
  wire [6:0] clear_address;

  aar_partition_control u_control (
    .clk            (clk),
    .rst_n          (reset_n),
    .head_valid     (head_valid),
    .head_tile_end  (head_tile_end),
    .pop            (pop),
    .insert_busy    (insert_busy),
    .insert_drained (insert_drained),
    .resolve_start  (resolve_start),
    .epoch          (epoch),
    .resolve_open   (resolve_open),
    .resolve_done   (resolve_done),
    .bist_request   (bist_request),
    .bist_start     (test_start),
    .bist_finished  (test_done),
    .clear_en       (clear_en),
    .clear_address  (clear_address),
    .in_open        (in_open),
    .bist_done      (bist_done)
  );

  // Insert unit
  wire                  insert_rd_en;
  wire [7:0]            insert_rd_pixel;
  wire [ENTRIES-1:0]    insert_wr_en;
  wire [7:0]            insert_wr_pixel;
  wire [ENTRIES*64-1:0] insert_wr_data;
  wire [ENTRIES*64-1:0] read_data;

  aar_insert_unit #(
    .ENTRIES (ENTRIES)
  ) u_insert_unit (
    .clk            (clk),
    .rst_n          (reset_n),
    .epoch          (epoch),
    .tolerance      (tolerance),
    .issue_valid    (pop),
    .issue_tile_end (head_tile_end),
    .issue_pixel    (head_pixel),
    .issue_depth    (head_depth),
    .issue_coverage (head_coverage),
    .issue_color    (head_color),
    .rd_en          (insert_rd_en),
    .rd_pixel       (insert_rd_pixel),
    .rd_data        (read_data),
    .wr_en          (insert_wr_en),
    .wr_pixel       (insert_wr_pixel),
    .wr_data        (insert_wr_data),
    .drained        (insert_drained),
    .busy           (insert_busy)
  );

  // Resolve unit
  wire       resolve_rd_en;
  wire [7:0] resolve_rd_pixel;
  wire       resolve_clear_en;
  wire [7:0] resolve_clear_pixel;

  aar_resolve_unit #(
    .ENTRIES   (ENTRIES),
    .OPEN_LEAD (OPEN_LEAD)
  ) u_resolve_unit (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (resolve_start),
    .clear_color (cfg_clear_color),
    .epoch       (epoch),
    .rd_en       (resolve_rd_en),
    .rd_pixel    (resolve_rd_pixel),
    .rd_data     (read_data),
    .clear_en    (resolve_clear_en),
    .clear_pixel (resolve_clear_pixel),
    .px_credit   (credit),
    .px_valid    (px_valid),
    .px_color    (px_color),
    .open        (resolve_open),
    .done        (resolve_done)
  );

  // Memory test
  wire                  bist_mode;
  wire                  bist_rd_en;
  wire [6:0]            bist_rd_addr;
  wire                  bist_wr_en;
  wire [6:0]            bist_wr_addr;
  wire [63:0]           bist_wr_data;
  wire [63:0]           bist_wr_mask;
  wire [MACROS*64-1:0]  macro_data;

  aar_partition_bist #(
    .ENTRIES (ENTRIES)
  ) u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_enable  (test_enable),
    .start        (test_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done         (test_done),
    .fail         (bist_fail),
    .bist_mode    (bist_mode),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .rd_data_all  (macro_data)
  );

  // Read port, shared by insert and resolve
  wire       read_en    = insert_rd_en | resolve_rd_en;
  wire [7:0] read_pixel = insert_rd_en ? insert_rd_pixel : resolve_rd_pixel;
  reg        read_bank;

  always @(posedge clk) begin
    if (read_en)
      read_bank <= read_pixel[0];
  end

  // Write port sources
  wire       insert_write = |insert_wr_en;
  wire [6:0] write_address = insert_write     ? insert_wr_pixel[7:1] :
                             resolve_clear_en ? resolve_clear_pixel[7:1] :
                                                clear_address;

  // Entry macros, 2e + bank
  genvar slot;
  genvar bank;

  generate
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : entry
      wire [63:0] write_data = insert_wr_data[64*slot +: 64] & {64{insert_wr_en[slot]}};

      assign read_data[64*slot +: 64] = read_bank ? macro_data[64*(2*slot+1) +: 64] : macro_data[64*(2*slot) +: 64];

      for (bank = 0; bank < 2; bank = bank + 1) begin : pair
        wire read_enable  = read_en & (read_pixel[0] == bank);
        wire write_enable = (insert_wr_en[slot] & (insert_wr_pixel[0] == bank)) |
                            (resolve_clear_en & (resolve_clear_pixel[0] == bank)) |
                            clear_en;

        aar_regfile u_regfile (
          .clk          (clk),
          .rd_en        (read_enable),
          .rd_addr      (read_pixel[7:1]),
          .rd_data      (macro_data[64*(2*slot+bank) +: 64]),
          .wr_en        (write_enable),
          .wr_addr      (write_address),
          .wr_data      (write_data),
          .wr_mask      ({64{1'b1}}),
          .bist_mode    (bist_mode),
          .bist_rd_en   (bist_rd_en),
          .bist_rd_addr (bist_rd_addr),
          .bist_wr_en   (bist_wr_en),
          .bist_wr_addr (bist_wr_addr),
          .bist_wr_data (bist_wr_data),
          .bist_wr_mask (bist_wr_mask)
        );
      end
    end
  endgenerate

endmodule
