// Tile resolver top

module hussar_aar (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         frag_valid,
  output wire         frag_ready,
  input  wire [511:0] frag_data,

  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire [127:0] m_axis_tdata,
  output wire         m_axis_tlast,

  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         ring_in_valid,
  input  wire [7:0]   ring_in_data,
  output wire         ring_out_valid,
  output wire [7:0]   ring_out_data,

  input  wire         scan_en,
  input  wire         test_mode,
  // Chains 16 to 19 are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [19:0]  scan_out
);

  wire         core_rst_n;
  wire         core_sync_rst_n;
  // Clock gates pass the clock on scan_en alone, so capture uses the functional enables
  wire         test_enable = scan_en;

  wire         partition_rst_n;
  wire [3:0]   in_valid;
  wire [3:0]   in_tile_end;
  wire [31:0]  in_pixel;
  wire [95:0]  in_depth;
  wire [23:0]  in_coverage;
  wire [119:0] in_color;
  wire [3:0]   in_credit;
  wire [3:0]   in_open;
  wire [3:0]   px_valid;
  wire [119:0] px_color;
  wire         px_credit;
  wire [29:0]  cfg_clear_color;
  wire [15:0]  cfg_tolerance;
  wire         bist_start;
  wire [3:0]   bist_done_partition;
  wire [31:0]  bist_fail_partition;

  wire [29:0]  ring_clear_color;
  wire [15:0]  ring_tolerance;
  wire         ring_update;
  wire         bist_request;
  wire         bist_done;
  wire [33:0]  bist_fail;

  // Core reset
  aar_reset_sync u_core_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_sync_rst_n)
  );

  // Register ring
  aar_ring u_ring (
    .ring_clk        (ring_clk),
    .ring_arst_n     (ring_rst_n),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .core_sync_rst_n (core_sync_rst_n),
    .test_enable     (test_enable),
    .cfg_clear_color (ring_clear_color),
    .cfg_tolerance   (ring_tolerance),
    .cfg_update      (ring_update),
    .bist_request    (bist_request),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // Hub
  aar_hub u_hub (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .port_rst_n           (core_sync_rst_n),
    .test_enable          (test_enable),
    .frag_valid           (frag_valid),
    .frag_ready           (frag_ready),
    .frag_data            (frag_data),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tready        (m_axis_tready),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tlast         (m_axis_tlast),
    .partition_rst_n      (partition_rst_n),
    .in_valid             (in_valid),
    .in_tile_end          (in_tile_end),
    .in_pixel             (in_pixel),
    .in_depth             (in_depth),
    .in_coverage          (in_coverage),
    .in_color             (in_color),
    .in_credit            (in_credit),
    .in_open              (in_open),
    .px_valid             (px_valid),
    .px_color             (px_color),
    .px_credit            (px_credit),
    .cfg_clear_color      (cfg_clear_color),
    .cfg_tolerance        (cfg_tolerance),
    .partition_bist_start (bist_start),
    .partition_bist_done  (bist_done_partition),
    .partition_bist_fail  (bist_fail_partition),
    .ring_clear_color     (ring_clear_color),
    .ring_tolerance       (ring_tolerance),
    .ring_update          (ring_update),
    .bist_request         (bist_request),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  // Partitions, west to east
  aar_partition u_partition_0 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .in_valid        (in_valid[0]),
    .in_tile_end     (in_tile_end[0]),
    .in_pixel        (in_pixel[7:0]),
    .in_depth        (in_depth[23:0]),
    .in_coverage     (in_coverage[5:0]),
    .in_color        (in_color[29:0]),
    .in_credit       (in_credit[0]),
    .in_open         (in_open[0]),
    .px_valid        (px_valid[0]),
    .px_color        (px_color[29:0]),
    .px_credit       (px_credit),
    .cfg_clear_color (cfg_clear_color),
    .cfg_tolerance   (cfg_tolerance),
    .bist_start      (bist_start),
    .bist_done       (bist_done_partition[0]),
    .bist_fail       (bist_fail_partition[7:0])
  );

  aar_partition u_partition_1 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .in_valid        (in_valid[1]),
    .in_tile_end     (in_tile_end[1]),
    .in_pixel        (in_pixel[15:8]),
    .in_depth        (in_depth[47:24]),
    .in_coverage     (in_coverage[11:6]),
    .in_color        (in_color[59:30]),
    .in_credit       (in_credit[1]),
    .in_open         (in_open[1]),
    .px_valid        (px_valid[1]),
    .px_color        (px_color[59:30]),
    .px_credit       (px_credit),
    .cfg_clear_color (cfg_clear_color),
    .cfg_tolerance   (cfg_tolerance),
    .bist_start      (bist_start),
    .bist_done       (bist_done_partition[1]),
    .bist_fail       (bist_fail_partition[15:8])
  );

  aar_partition u_partition_2 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .in_valid        (in_valid[2]),
    .in_tile_end     (in_tile_end[2]),
    .in_pixel        (in_pixel[23:16]),
    .in_depth        (in_depth[71:48]),
    .in_coverage     (in_coverage[17:12]),
    .in_color        (in_color[89:60]),
    .in_credit       (in_credit[2]),
    .in_open         (in_open[2]),
    .px_valid        (px_valid[2]),
    .px_color        (px_color[89:60]),
    .px_credit       (px_credit),
    .cfg_clear_color (cfg_clear_color),
    .cfg_tolerance   (cfg_tolerance),
    .bist_start      (bist_start),
    .bist_done       (bist_done_partition[2]),
    .bist_fail       (bist_fail_partition[23:16])
  );

  aar_partition u_partition_3 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .in_valid        (in_valid[3]),
    .in_tile_end     (in_tile_end[3]),
    .in_pixel        (in_pixel[31:24]),
    .in_depth        (in_depth[95:72]),
    .in_coverage     (in_coverage[23:18]),
    .in_color        (in_color[119:90]),
    .in_credit       (in_credit[3]),
    .in_open         (in_open[3]),
    .px_valid        (px_valid[3]),
    .px_color        (px_color[119:90]),
    .px_credit       (px_credit),
    .cfg_clear_color (cfg_clear_color),
    .cfg_tolerance   (cfg_tolerance),
    .bist_start      (bist_start),
    .bist_done       (bist_done_partition[3]),
    .bist_fail       (bist_fail_partition[31:24])
  );

  assign scan_out[19:16] = 4'd0;

endmodule
