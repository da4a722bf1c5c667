// Register ring

module aar_ring (
  input  wire        ring_clk,
  input  wire        ring_arst_n,
  input  wire        test_mode,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  input  wire        clk,
  input  wire        core_rst_n,
  // The core reset synchronizer's own flop, which the ring reads as data
  input  wire        core_sync_rst_n,
  input  wire        test_enable,
  output wire [29:0] cfg_clear_color,
  output wire [15:0] cfg_tolerance,
  output wire        cfg_update,
  output wire        bist_request,
  input  wire        bist_done,
  input  wire [33:0] bist_fail
);

  wire        ring_rst_n;
  wire        ring_sync_rst_n;
  wire [29:0] held_color;
  wire [15:0] held_tolerance;
  wire        commit_toggle;
  wire        reload_toggle;
  wire        test_request;
  wire        test_acknowledge;
  wire [33:0] test_result;

  // Ring reset
  aar_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .arst_n     (ring_arst_n),
    .test_mode  (test_mode),
    .rst_n      (ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  // Ring clock side
  aar_ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_sync_rst_n  (ring_sync_rst_n),
    .test_enable      (test_enable),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_rst_n       (core_sync_rst_n),
    .held_color       (held_color),
    .held_tolerance   (held_tolerance),
    .commit_toggle    (commit_toggle),
    .reload_toggle    (reload_toggle),
    .test_request     (test_request),
    .test_acknowledge (test_acknowledge),
    .test_result      (test_result)
  );

  // Core clock side
  aar_ring_core_port u_core_port (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .held_color       (held_color),
    .held_tolerance   (held_tolerance),
    .commit_toggle    (commit_toggle),
    .reload_toggle    (reload_toggle),
    .test_request     (test_request),
    .test_acknowledge (test_acknowledge),
    .test_result      (test_result),
    .cfg_clear_color  (cfg_clear_color),
    .cfg_tolerance    (cfg_tolerance),
    .cfg_update       (cfg_update),
    .bist_request     (bist_request),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

endmodule
