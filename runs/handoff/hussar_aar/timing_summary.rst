.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of hussar_aar
====================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s52 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      6.3        0.0        0             23.1      0.0       0            6.3             23.1
func     TT      134.6      0.0        0             12.1      0.0       0            134.6           12.1
func     FF      197.6      0.0        0             7.7       0.0       0            197.6           7.7
shift    SS      777.9      0.0        0             23.1      0.0       0            777.9           23.1
shift    TT      845.2      0.0        0             12.1      0.0       0            845.1           12.1
shift    FF      873.0      0.0        0             7.7       0.0       0            873.0           7.7
capture  SS      151.4      0.0        0             23.1      0.0       0            151.4           23.1
capture  TT      385.6      0.0        0             12.1      0.0       0            385.6           12.1
capture  FF      505.9      0.0        0             7.7       0.0       0            505.9           7.7
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  ========  =====  =====  ===  ======  =============================================================================================
mode     corner  clock     check  WNS    TNS  misses  worst path
=======  ======  ========  =====  =====  ===  ======  =============================================================================================
func     SS      clk       setup  6.3    0.0  0       m_axis_tready -> u_hub.u_stream.place_0[94]_reg/D
func     SS      ring_clk  setup  830.3  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
func     SS      clk       hold   23.1   0.0  0       u_hub.u_control.partition_done_seen[0]_reg/QN -> u_hub.u_crossbar.in_coverage[6]_reg/SI
func     SS      ring_clk  hold   27.3   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
func     TT      clk       setup  134.6  0.0  0       m_axis_tready -> u_hub.u_stream.place_1[27]_reg/D
func     TT      ring_clk  setup  887.1  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
func     TT      clk       hold   12.1   0.0  0       u_hub.u_gather.g_queue[2].u_queue.entry[1][26]_reg/QN -> u_hub.u_crossbar.skid_beat[0]_reg/SI
func     TT      ring_clk  hold   16.5   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
func     FF      clk       setup  197.6  0.0  0       m_axis_tready -> u_hub.u_stream.place_1[27]_reg/D
func     FF      ring_clk  setup  919.5  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
func     FF      clk       hold   7.7    0.0  0       u_hub.u_gather.g_queue[2].u_queue.entry[1][26]_reg/QN -> u_hub.u_crossbar.skid_beat[0]_reg/SI
func     FF      ring_clk  hold   8.5    0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
shift    SS      clk       setup  777.9  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
shift    SS      ring_clk  setup  830.3  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
shift    SS      clk       hold   23.1   0.0  0       u_hub.u_control.partition_done_seen[0]_reg/QN -> u_hub.u_crossbar.in_coverage[6]_reg/SI
shift    SS      ring_clk  hold   27.3   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
shift    TT      clk       setup  845.2  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
shift    TT      ring_clk  setup  887.1  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
shift    TT      clk       hold   12.1   0.0  0       u_hub.u_gather.g_queue[2].u_queue.entry[1][26]_reg/QN -> u_hub.u_crossbar.skid_beat[0]_reg/SI
shift    TT      ring_clk  hold   16.5   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
shift    FF      clk       setup  873.0  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
shift    FF      ring_clk  setup  919.5  0.0  0       u_ring.u_core_port.test_acknowledge_reg/QN -> u_ring.u_node.u_acknowledge_sync.stage1_reg/D
shift    FF      clk       hold   7.7    0.0  0       u_hub.u_gather.g_queue[2].u_queue.entry[1][26]_reg/QN -> u_hub.u_crossbar.skid_beat[0]_reg/SI
shift    FF      ring_clk  hold   8.5    0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
capture  SS      clk       setup  151.4  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  SS      ring_clk  setup  627.3  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage1_reg/RESETN
capture  SS      clk       hold   23.1   0.0  0       u_hub.u_control.partition_done_seen[0]_reg/QN -> u_hub.u_crossbar.in_coverage[6]_reg/SI
capture  SS      ring_clk  hold   27.3   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
capture  TT      clk       setup  385.6  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  TT      ring_clk  setup  737.5  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage1_reg/RESETN
capture  TT      clk       hold   12.1   0.0  0       u_hub.u_gather.g_queue[2].u_queue.entry[1][26]_reg/QN -> u_hub.u_crossbar.skid_beat[0]_reg/SI
capture  TT      ring_clk  hold   16.5   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
capture  FF      clk       setup  505.9  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  FF      ring_clk  setup  793.5  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage1_reg/RESETN
capture  FF      clk       hold   7.7    0.0  0       u_hub.u_gather.g_queue[2].u_queue.entry[1][26]_reg/QN -> u_hub.u_crossbar.skid_beat[0]_reg/SI
capture  FF      ring_clk  hold   8.5    0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
=======  ======  ========  =====  =====  ===  ======  =============================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   20.7      182.0     267.3     82.8     55.5     40.1
fragment input out  99.9      194.0     246.7     120.5    82.4     60.8
stream output in    6.3       134.6     197.6     88.8     55.4     31.0
stream output out   117.3     237.6     302.8     120.9    95.0     70.5
register ring in    5738.2    5808.4    5840.8    39.3     25.1     16.3
register ring out   5706.3    5785.3    5829.2    124.0    86.1     63.2
scan and test in    70.0      231.9     313.2     27.3     16.5     8.5
scan and test out   151.5     232.3     281.9     108.4    75.0     53.4
resets in           777.9     845.2     873.0     none     none     none
partition pins out  189.4     310.3     356.6     44.3     39.1     28.5
partition pins in   32.2      231.9     315.4     71.5     44.1     26.0
==================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9020.7    9182.0    9267.3    82.8     55.5     40.1
fragment input out  9099.9    9194.0    9246.7    120.5    82.4     60.8
stream output in    9006.3    9134.6    9197.6    88.8     55.4     31.0
stream output out   9117.3    9237.6    9302.8    120.9    95.0     70.5
register ring in    5738.2    5808.4    5840.8    39.3     25.1     16.3
register ring out   5706.3    5785.3    5829.2    124.0    86.1     63.2
scan and test in    1888.2    2875.2    3442.4    27.3     16.5     8.5
scan and test out   5601.5    5682.3    5731.9    108.4    75.0     53.4
resets in           777.9     845.2     873.0     none     none     none
partition pins out  5677.1    5760.3    5806.6    44.3     39.1     28.5
partition pins in   1888.2    2875.2    3442.4    71.5     44.1     26.0
==================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9020.7    9182.0    9267.3    82.8     55.5     40.1
fragment input out  9099.9    9194.0    9246.7    120.5    82.4     60.8
stream output in    9006.3    9134.6    9197.6    88.8     55.4     31.0
stream output out   9117.3    9237.6    9302.8    120.9    95.0     70.5
register ring in    5738.2    5808.4    5840.8    39.3     25.1     16.3
register ring out   5706.3    5785.3    5829.2    124.0    86.1     63.2
scan and test in    5520.0    5681.9    5763.2    27.3     16.5     8.5
scan and test out   5601.5    5682.3    5731.9    108.4    75.0     53.4
resets in           151.4     385.6     505.9     82.5     55.3     40.3
partition pins out  5677.1    5760.3    5806.6    44.3     39.1     28.5
partition pins in   5520.0    5681.9    5765.4    71.5     44.1     26.0
==================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
