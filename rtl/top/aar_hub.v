// Hub

module aar_hub (
  input  wire         clk,
  input  wire         rst_n,
  // The core reset synchronizer's own flop, which gates frag_ready and m_axis_tvalid
  input  wire         port_rst_n,
  input  wire         test_enable,

  // fragment port
  input  wire         frag_valid,
  output wire         frag_ready,
  input  wire [511:0] frag_data,

  // stream output
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire [127:0] m_axis_tdata,
  output wire         m_axis_tlast,

  // partitions, partition p in slice p
  output wire         partition_rst_n,
  output wire [3:0]   in_valid,
  output wire [3:0]   in_tile_end,
  output wire [31:0]  in_pixel,
  output wire [95:0]  in_depth,
  output wire [23:0]  in_coverage,
  output wire [119:0] in_color,
  input  wire [3:0]   in_credit,
  input  wire [3:0]   in_open,
  input  wire [3:0]   px_valid,
  input  wire [119:0] px_color,
  output wire         px_credit,
  output wire [29:0]  cfg_clear_color,
  output wire [15:0]  cfg_tolerance,
  output wire         partition_bist_start,
  input  wire [3:0]   partition_bist_done,
  input  wire [31:0]  partition_bist_fail,

  // register ring
  input  wire [29:0]  ring_clear_color,
  input  wire [15:0]  ring_tolerance,
  input  wire         ring_update,
  input  wire         bist_request,
  output wire         bist_done,
  output wire [33:0]  bist_fail
);

  wire         beat_accept;
  wire         beat_tile_end;
  wire         gate_open_next;
  wire         write_valid;
  wire [127:0] write_data;
  wire         write_ready;
  wire         tile_complete;
  wire         read_request;
  wire         read_issue;
  wire         read_valid;
  wire [127:0] read_data;
  wire         read_last;
  wire         buffer_idle;
  wire         stream_empty;
  wire         buffer_bist_done;
  wire [1:0]   buffer_bist_fail;

  aar_crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_data      (frag_data),
    .beat_accept    (beat_accept),
    .beat_tile_end  (beat_tile_end),
    .gate_open_next (gate_open_next),
    .in_valid       (in_valid),
    .in_tile_end    (in_tile_end),
    .in_pixel       (in_pixel),
    .in_depth       (in_depth),
    .in_coverage    (in_coverage),
    .in_color       (in_color),
    .in_credit      (in_credit)
  );

  aar_hub_control u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .beat_accept          (beat_accept),
    .beat_tile_end        (beat_tile_end),
    .gate_open_next       (gate_open_next),
    .partition_rst_n      (partition_rst_n),
    .in_open              (in_open),
    .cfg_clear_color      (cfg_clear_color),
    .cfg_tolerance        (cfg_tolerance),
    .partition_bist_start (partition_bist_start),
    .partition_bist_done  (partition_bist_done),
    .partition_bist_fail  (partition_bist_fail),
    .tile_complete        (tile_complete),
    .output_idle          (buffer_idle & stream_empty),
    .buffer_bist_done     (buffer_bist_done),
    .buffer_bist_fail     (buffer_bist_fail),
    .ring_clear_color     (ring_clear_color),
    .ring_tolerance       (ring_tolerance),
    .ring_update          (ring_update),
    .bist_request         (bist_request),
    .bist_done            (bist_done),
    .bist_fail            (bist_fail)
  );

  aar_gather u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .px_valid    (px_valid),
    .px_color    (px_color),
    .px_credit   (px_credit),
    .write_valid (write_valid),
    .write_data  (write_data),
    .write_ready (write_ready)
  );

  aar_tile_buffer u_tile_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_ready   (write_ready),
    .tile_complete (tile_complete),
    .read_request  (read_request),
    .read_issue    (read_issue),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_last     (read_last),
    .idle          (buffer_idle),
    .bist_start    (partition_bist_start),
    .bist_done     (buffer_bist_done),
    .bist_fail     (buffer_bist_fail)
  );

  aar_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .read_request  (read_request),
    .read_issue    (read_issue),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_last     (read_last),
    .empty         (stream_empty),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
