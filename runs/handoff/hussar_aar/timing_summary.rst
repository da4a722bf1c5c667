.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of hussar_aar
====================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s16 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      10.8       0.0        0             17.5      0.0       0            10.8            17.5
func     TT      139.2      0.0        0             12.1      0.0       0            139.2           12.1
func     FF      203.4      0.0        0             2.7       0.0       0            203.4           2.7
shift    SS      831.7      0.0        0             17.5      0.0       0            831.7           17.5
shift    TT      888.7      0.0        0             12.1      0.0       0            888.7           12.1
shift    FF      919.3      0.0        0             2.7       0.0       0            919.3           2.7
capture  SS      263.6      0.0        0             17.5      0.0       0            263.6           17.5
capture  TT      462.1      0.0        0             12.1      0.0       0            462.1           12.1
capture  FF      563.7      0.0        0             2.7       0.0       0            563.7           2.7
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  ========  =====  =====  ===  ======  ===================================================================================
mode     corner  clock     check  WNS    TNS  misses  worst path
=======  ======  ========  =====  =====  ===  ======  ===================================================================================
func     SS      clk       setup  10.8   0.0  0       frag_data[190] -> u_hub.u_crossbar.main_beat[134]_reg/D
func     SS      ring_clk  setup  851.4  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
func     SS      clk       hold   27.2   0.0  0       u_hub.u_stream.held[0]_reg/QN -> u_hub.u_stream.place_2[124]_reg/SI
func     SS      ring_clk  hold   17.5   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
func     TT      clk       setup  139.2  0.0  0       m_axis_tready -> u_hub.u_stream.place_1[20]_reg/D
func     TT      ring_clk  setup  900.4  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
func     TT      clk       hold   17.8   0.0  0       u_hub.u_crossbar.main_beat[24]_reg/QN -> u_hub.u_crossbar.skid_beat[22]_reg/SI
func     TT      ring_clk  hold   12.1   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
func     FF      clk       setup  203.4  0.0  0       m_axis_tready -> u_hub.u_stream.place_1[59]_reg/D
func     FF      ring_clk  setup  926.2  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
func     FF      clk       hold   2.7    0.0  0       scan_in[2] -> u_partition_0/scan_in[2]
func     FF      ring_clk  hold   7.0    0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
shift    SS      clk       setup  831.7  0.0  0       u_ring.u_node.commit_toggle_reg/QN -> u_ring.u_core_port.u_commit_sync.stage1_reg/D
shift    SS      ring_clk  setup  851.4  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
shift    SS      clk       hold   27.2   0.0  0       u_hub.u_stream.held[0]_reg/QN -> u_hub.u_stream.place_2[124]_reg/SI
shift    SS      ring_clk  hold   17.5   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
shift    TT      clk       setup  888.7  0.0  0       u_ring.u_node.commit_toggle_reg/QN -> u_ring.u_core_port.u_commit_sync.stage1_reg/D
shift    TT      ring_clk  setup  900.4  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
shift    TT      clk       hold   17.8   0.0  0       u_hub.u_crossbar.main_beat[24]_reg/QN -> u_hub.u_crossbar.skid_beat[22]_reg/SI
shift    TT      ring_clk  hold   12.1   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
shift    FF      clk       setup  919.3  0.0  0       u_ring.u_node.commit_toggle_reg/QN -> u_ring.u_core_port.u_commit_sync.stage1_reg/D
shift    FF      ring_clk  setup  926.2  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
shift    FF      clk       hold   2.7    0.0  0       scan_in[2] -> u_partition_0/scan_in[2]
shift    FF      ring_clk  hold   7.0    0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
capture  SS      clk       setup  263.6  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  SS      ring_clk  setup  637.3  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage1_reg/RESETN
capture  SS      clk       hold   27.2   0.0  0       u_hub.u_stream.held[0]_reg/QN -> u_hub.u_stream.place_2[124]_reg/SI
capture  SS      ring_clk  hold   17.5   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
capture  TT      clk       setup  462.1  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  TT      ring_clk  setup  744.8  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage1_reg/RESETN
capture  TT      clk       hold   17.8   0.0  0       u_hub.u_crossbar.main_beat[24]_reg/QN -> u_hub.u_crossbar.skid_beat[22]_reg/SI
capture  TT      ring_clk  hold   12.1   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
capture  FF      clk       setup  563.7  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  FF      ring_clk  setup  800.6  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage2_reg/RESETN
capture  FF      clk       hold   2.7    0.0  0       scan_in[2] -> u_partition_0/scan_in[2]
capture  FF      ring_clk  hold   7.0    0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
=======  ======  ========  =====  =====  ===  ======  ===================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   10.8      173.9     261.1     63.9     36.6     18.9
fragment input out  96.5      189.9     243.4     116.4    81.4     61.4
stream output in    21.5      139.2     203.4     42.1     29.5     16.2
stream output out   105.3     228.7     295.5     105.4    79.4     62.9
register ring in    5781.0    5837.4    5867.8    39.5     25.8     10.7
register ring out   5685.4    5765.5    5810.3    126.0    88.2     65.6
scan and test in    173.2     256.9     300.8     17.5     12.1     2.7
scan and test out   102.5     217.8     278.9     124.2    87.8     64.6
resets in           880.3     912.2     921.3     none     none     none
partition pins out  174.9     296.9     342.1     49.2     35.6     24.1
partition pins in   59.6      292.7     354.2     59.2     25.4     2.7
==================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9010.8    9173.9    9261.1    63.9     36.6     18.9
fragment input out  9096.5    9189.9    9243.4    116.4    81.4     61.4
stream output in    9021.5    9139.2    9203.4    42.1     29.5     16.2
stream output out   9105.3    9228.7    9295.5    105.4    79.4     62.9
register ring in    5781.0    5837.4    5867.8    39.5     25.8     10.7
register ring out   5685.4    5765.5    5810.3    126.0    88.2     65.6
scan and test in    2154.8    3066.9    3587.0    17.5     12.1     2.7
scan and test out   5552.5    5667.8    5728.9    124.2    87.8     64.6
resets in           880.3     912.2     921.3     none     none     none
partition pins out  5664.2    5746.9    5792.1    49.2     35.6     24.1
partition pins in   2154.8    3066.9    3587.0    59.2     25.4     2.7
==================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9010.8    9173.9    9261.1    63.9     36.6     18.9
fragment input out  9096.5    9189.9    9243.4    116.4    81.4     61.4
stream output in    9021.5    9139.2    9203.4    42.1     29.5     16.2
stream output out   9105.3    9228.7    9295.5    105.4    79.4     62.9
register ring in    5781.0    5837.4    5867.8    39.5     25.8     10.7
register ring out   5685.4    5765.5    5810.3    126.0    88.2     65.6
scan and test in    5623.2    5707.0    5750.8    17.5     12.1     2.7
scan and test out   5552.5    5667.8    5728.9    124.2    87.8     64.6
resets in           263.6     462.1     563.7     71.0     46.5     32.8
partition pins out  5664.2    5746.9    5792.1    49.2     35.6     24.1
partition pins in   5623.2    5742.7    5804.2    59.2     25.4     2.7
==================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
