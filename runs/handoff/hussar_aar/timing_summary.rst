.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of hussar_aar
====================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s73 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      13.9       0.0        0             24.8      0.0       0            13.9            24.8
func     TT      145.0      0.0        0             13.1      0.0       0            145.0           13.1
func     FF      197.5      0.0        0             5.5       0.0       0            197.4           5.5
shift    SS      826.5      0.0        0             24.8      0.0       0            826.5           24.8
shift    TT      884.8      0.0        0             13.1      0.0       0            884.8           13.1
shift    FF      915.7      0.0        0             5.5       0.0       0            915.7           5.5
capture  SS      267.4      0.0        0             24.8      0.0       0            267.4           24.8
capture  TT      464.5      0.0        0             13.1      0.0       0            464.6           13.1
capture  FF      570.5      0.0        0             5.5       0.0       0            570.5           5.5
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  ========  =====  =====  ===  ======  ====================================================================================================================
mode     corner  clock     check  WNS    TNS  misses  worst path
=======  ======  ========  =====  =====  ===  ======  ====================================================================================================================
func     SS      clk       setup  13.9   0.0  0       m_axis_tready -> u_hub.u_stream.place_1[104]_reg/D
func     SS      ring_clk  setup  830.1  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
func     SS      clk       hold   24.8   0.0  0       u_hub.u_gather.g_queue[0].u_queue.landing_valid_reg/QN -> u_hub.u_gather.g_queue[0].u_queue.landing_color[24]_reg/SI
func     SS      ring_clk  hold   25.8   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
func     TT      clk       setup  145.0  0.0  0       m_axis_tready -> _14895_/ENA
func     TT      ring_clk  setup  890.7  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
func     TT      clk       hold   13.1   0.0  0       u_hub.u_crossbar.in_valid[3]_reg/QN -> u_hub.u_crossbar.in_depth[90]_reg/SI
func     TT      ring_clk  hold   14.7   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
func     FF      clk       setup  197.5  0.0  0       u_hub.u_gather.g_queue[3].u_queue.entry[6][19]_reg/QN -> scan_out[18]
func     FF      ring_clk  setup  922.4  0.0  0       u_ring.u_core_port.test_result[9]_reg/QN -> u_ring.u_node.failures[9]_reg/D
func     FF      clk       hold   5.5    0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.u_commit_sync.stage2_reg/D
func     FF      ring_clk  hold   6.6    0.0  0       ring_in_data[3] -> u_ring.u_node.in_data[3]_reg/D
shift    SS      clk       setup  826.5  0.0  0       u_ring.u_node.test_request_reg/QN -> u_ring.u_core_port.u_request_sync.stage1_reg/D
shift    SS      ring_clk  setup  830.1  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
shift    SS      clk       hold   24.8   0.0  0       u_hub.u_gather.g_queue[0].u_queue.landing_valid_reg/QN -> u_hub.u_gather.g_queue[0].u_queue.landing_color[24]_reg/SI
shift    SS      ring_clk  hold   25.8   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
shift    TT      clk       setup  884.8  0.0  0       u_ring.u_node.test_request_reg/QN -> u_ring.u_core_port.u_request_sync.stage1_reg/D
shift    TT      ring_clk  setup  890.7  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
shift    TT      clk       hold   13.1   0.0  0       u_hub.u_crossbar.in_valid[3]_reg/QN -> u_hub.u_crossbar.in_depth[90]_reg/SI
shift    TT      ring_clk  hold   14.7   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
shift    FF      clk       setup  915.7  0.0  0       u_ring.u_node.test_request_reg/QN -> u_ring.u_core_port.u_request_sync.stage1_reg/D
shift    FF      ring_clk  setup  922.4  0.0  0       u_ring.u_core_port.test_result[9]_reg/QN -> u_ring.u_node.failures[9]_reg/D
shift    FF      clk       hold   5.5    0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.u_commit_sync.stage2_reg/D
shift    FF      ring_clk  hold   6.6    0.0  0       ring_in_data[3] -> u_ring.u_node.in_data[3]_reg/D
capture  SS      clk       setup  267.4  0.0  0       rst_n -> u_core_reset.stage1_reg/RESETN
capture  SS      ring_clk  setup  627.9  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage2_reg/RESETN
capture  SS      clk       hold   24.8   0.0  0       u_hub.u_gather.g_queue[0].u_queue.landing_valid_reg/QN -> u_hub.u_gather.g_queue[0].u_queue.landing_color[24]_reg/SI
capture  SS      ring_clk  hold   25.8   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
capture  TT      clk       setup  464.5  0.0  0       rst_n -> u_core_reset.stage1_reg/RESETN
capture  TT      ring_clk  setup  736.1  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage2_reg/RESETN
capture  TT      clk       hold   13.1   0.0  0       u_hub.u_crossbar.in_valid[3]_reg/QN -> u_hub.u_crossbar.in_depth[90]_reg/SI
capture  TT      ring_clk  hold   14.7   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
capture  FF      clk       setup  570.5  0.0  0       rst_n -> u_core_reset.stage1_reg/RESETN
capture  FF      ring_clk  setup  789.2  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage2_reg/RESETN
capture  FF      clk       hold   5.5    0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.u_commit_sync.stage2_reg/D
capture  FF      ring_clk  hold   6.6    0.0  0       ring_in_data[3] -> u_ring.u_node.in_data[3]_reg/D
=======  ======  ========  =====  =====  ===  ======  ====================================================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   22.4      187.8     273.4     92.7     52.6     29.0
fragment input out  176.9     240.7     278.1     114.6    82.8     64.7
stream output in    13.9      145.0     215.8     86.3     45.4     23.1
stream output out   213.1     294.9     343.0     95.6     65.8     47.8
register ring in    5780.0    5839.2    5870.7    32.0     16.6     6.6
register ring out   5710.0    5776.5    5818.5    181.8    127.0    93.2
scan and test in    98.3      240.9     305.8     25.8     14.7     6.5
scan and test out   101.9     161.6     197.5     141.0    96.3     69.2
resets in           886.4     921.4     936.3     none     none     none
partition pins out  97.0      332.1     373.1     29.7     22.5     13.2
partition pins in   69.1      284.2     344.7     57.8     24.2     6.5
==================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9022.4    9187.8    9273.4    92.7     52.6     29.0
fragment input out  9176.9    9240.7    9278.1    114.6    82.8     64.7
stream output in    9013.9    9145.0    9215.8    86.3     45.4     23.1
stream output out   9213.1    9294.9    9343.0    95.6     65.8     47.8
register ring in    5780.0    5839.2    5870.7    32.0     16.6     6.6
register ring out   5710.0    5776.5    5818.5    181.8    127.0    93.2
scan and test in    2094.3    3077.9    3633.3    25.8     14.7     6.5
scan and test out   5551.9    5611.6    5647.5    141.0    96.3     69.2
resets in           886.4     921.4     936.3     none     none     none
partition pins out  5706.3    5782.1    5823.1    29.7     22.5     13.2
partition pins in   2094.3    3077.9    3633.3    57.8     24.2     6.5
==================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9022.4    9187.8    9273.4    92.7     52.6     29.0
fragment input out  9176.9    9240.7    9278.1    114.6    82.8     64.7
stream output in    9013.9    9145.0    9215.8    86.3     45.4     23.1
stream output out   9213.1    9294.9    9343.0    95.6     65.8     47.8
register ring in    5780.0    5839.2    5870.7    32.0     16.6     6.6
register ring out   5710.0    5776.5    5818.5    181.8    127.0    93.2
scan and test in    5548.3    5690.9    5755.8    25.8     14.7     6.5
scan and test out   5551.9    5611.6    5647.5    141.0    96.3     69.2
resets in           267.4     464.5     570.5     89.3     57.9     32.4
partition pins out  5706.3    5782.1    5823.1    29.7     22.5     13.2
partition pins in   5620.5    5734.2    5794.7    57.8     24.2     6.5
==================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
