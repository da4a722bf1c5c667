.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of hussar_aar
====================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s66 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      19.9       0.0        0             15.4      0.0       0            19.9            15.4
func     TT      146.5      0.0        0             12.9      0.0       0            146.5           12.9
func     FF      214.4      0.0        0             4.5       0.0       0            214.4           4.5
shift    SS      806.5      0.0        0             15.4      0.0       0            806.5           15.4
shift    TT      871.8      0.0        0             12.9      0.0       0            871.8           12.9
shift    FF      907.2      0.0        0             4.5       0.0       0            907.2           4.5
capture  SS      269.3      0.0        0             15.4      0.0       0            269.3           15.4
capture  TT      461.4      0.0        0             12.9      0.0       0            461.4           12.9
capture  FF      565.7      0.0        0             4.5       0.0       0            565.7           4.5
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  ========  =====  =====  ===  ======  ===================================================================================
mode     corner  clock     check  WNS    TNS  misses  worst path
=======  ======  ========  =====  =====  ===  ======  ===================================================================================
func     SS      clk       setup  19.9   0.0  0       m_axis_tready -> u_hub.u_stream.place_0[113]_reg/D
func     SS      ring_clk  setup  840.4  0.0  0       u_core_reset.stage2_reg/QN -> u_ring.u_node.u_core_reset_sync.stage1_reg/D
func     SS      clk       hold   15.4   0.0  0       u_ring.u_core_port.request_last_reg/QN -> u_ring.u_core_port.test_result[16]_reg/SI
func     SS      ring_clk  hold   31.1   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
func     TT      clk       setup  146.5  0.0  0       m_axis_tready -> u_hub.u_stream.place_0[113]_reg/D
func     TT      ring_clk  setup  893.7  0.0  0       u_core_reset.stage2_reg/QN -> u_ring.u_node.u_core_reset_sync.stage1_reg/D
func     TT      clk       hold   12.9   0.0  0       u_ring.u_core_port.request_last_reg/QN -> u_ring.u_core_port.test_result[16]_reg/SI
func     TT      ring_clk  hold   17.9   0.0  0       ring_in_data[5] -> u_ring.u_node.in_data[5]_reg/D
func     FF      clk       setup  214.4  0.0  0       m_axis_tready -> u_hub.u_stream.place_0[37]_reg/D
func     FF      ring_clk  setup  922.4  0.0  0       u_core_reset.stage2_reg/QN -> u_ring.u_node.u_core_reset_sync.stage1_reg/D
func     FF      clk       hold   4.5    0.0  0       scan_in[2] -> u_partition_0/scan_in[2]
func     FF      ring_clk  hold   8.6    0.0  0       ring_in_data[5] -> u_ring.u_node.in_data[5]_reg/D
shift    SS      clk       setup  806.5  0.0  0       u_ring.u_node.test_request_reg/QN -> u_ring.u_core_port.u_request_sync.stage1_reg/D
shift    SS      ring_clk  setup  840.4  0.0  0       u_core_reset.stage2_reg/QN -> u_ring.u_node.u_core_reset_sync.stage1_reg/D
shift    SS      clk       hold   15.4   0.0  0       u_ring.u_core_port.request_last_reg/QN -> u_ring.u_core_port.test_result[16]_reg/SI
shift    SS      ring_clk  hold   31.1   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
shift    TT      clk       setup  871.8  0.0  0       u_ring.u_node.test_request_reg/QN -> u_ring.u_core_port.u_request_sync.stage1_reg/D
shift    TT      ring_clk  setup  893.7  0.0  0       u_core_reset.stage2_reg/QN -> u_ring.u_node.u_core_reset_sync.stage1_reg/D
shift    TT      clk       hold   12.9   0.0  0       u_ring.u_core_port.request_last_reg/QN -> u_ring.u_core_port.test_result[16]_reg/SI
shift    TT      ring_clk  hold   17.9   0.0  0       ring_in_data[5] -> u_ring.u_node.in_data[5]_reg/D
shift    FF      clk       setup  907.2  0.0  0       u_ring.u_node.test_request_reg/QN -> u_ring.u_core_port.u_request_sync.stage1_reg/D
shift    FF      ring_clk  setup  922.4  0.0  0       u_core_reset.stage2_reg/QN -> u_ring.u_node.u_core_reset_sync.stage1_reg/D
shift    FF      clk       hold   4.5    0.0  0       scan_in[2] -> u_partition_0/scan_in[2]
shift    FF      ring_clk  hold   8.6    0.0  0       ring_in_data[5] -> u_ring.u_node.in_data[5]_reg/D
capture  SS      clk       setup  269.3  0.0  0       rst_n -> u_core_reset.stage1_reg/RESETN
capture  SS      ring_clk  setup  639.4  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage2_reg/RESETN
capture  SS      clk       hold   15.4   0.0  0       u_ring.u_core_port.request_last_reg/QN -> u_ring.u_core_port.test_result[16]_reg/SI
capture  SS      ring_clk  hold   31.1   0.0  0       scan_in[19] -> u_ring.u_node.position[0]_reg/SI
capture  TT      clk       setup  461.4  0.0  0       rst_n -> u_core_reset.stage1_reg/RESETN
capture  TT      ring_clk  setup  747.4  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage2_reg/RESETN
capture  TT      clk       hold   12.9   0.0  0       u_ring.u_core_port.request_last_reg/QN -> u_ring.u_core_port.test_result[16]_reg/SI
capture  TT      ring_clk  hold   17.9   0.0  0       ring_in_data[5] -> u_ring.u_node.in_data[5]_reg/D
capture  FF      clk       setup  565.7  0.0  0       rst_n -> u_core_reset.stage1_reg/RESETN
capture  FF      ring_clk  setup  801.3  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage2_reg/RESETN
capture  FF      clk       hold   4.5    0.0  0       scan_in[2] -> u_partition_0/scan_in[2]
capture  FF      ring_clk  hold   8.6    0.0  0       ring_in_data[5] -> u_ring.u_node.in_data[5]_reg/D
=======  ======  ========  =====  =====  ===  ======  ===================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   33.8      182.5     266.6     78.6     42.4     21.8
fragment input out  175.6     250.5     290.5     122.3    92.0     73.0
stream output in    19.9      146.5     214.4     60.6     28.8     14.7
stream output out   212.2     303.2     351.5     94.7     60.8     38.2
register ring in    5780.5    5836.4    5867.3    33.2     17.9     8.6
register ring out   5679.1    5749.0    5788.6    201.3    142.7    105.5
scan and test in    79.4      215.7     295.3     31.1     21.9     4.5
scan and test out   145.1     219.2     252.3     130.1    89.4     63.4
resets in           875.2     909.9     924.9     none     none     none
partition pins out  124.6     327.4     369.7     22.6     19.1     11.9
partition pins in   63.2      278.3     339.8     56.3     21.9     4.5
==================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9033.8    9182.5    9266.6    78.6     42.4     21.8
fragment input out  9175.6    9250.5    9290.5    122.3    92.0     73.0
stream output in    9019.9    9146.5    9214.4    60.6     28.8     14.7
stream output out   9212.2    9303.2    9351.5    94.7     60.8     38.2
register ring in    5780.5    5836.4    5867.3    33.2     17.9     8.6
register ring out   5679.1    5749.0    5788.6    201.3    142.7    105.5
scan and test in    2041.0    3029.3    3589.0    31.1     21.9     4.5
scan and test out   5595.1    5669.2    5702.3    130.1    89.4     63.4
resets in           875.2     909.9     924.9     none     none     none
partition pins out  5697.4    5777.4    5819.7    22.6     19.1     11.9
partition pins in   2041.0    3029.3    3589.0    56.3     21.9     4.5
==================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9033.8    9182.5    9266.6    78.6     42.4     21.8
fragment input out  9175.6    9250.5    9290.5    122.3    92.0     73.0
stream output in    9019.9    9146.5    9214.4    60.6     28.8     14.7
stream output out   9212.2    9303.2    9351.5    94.7     60.8     38.2
register ring in    5780.5    5836.4    5867.3    33.2     17.9     8.6
register ring out   5679.1    5749.0    5788.6    201.3    142.7    105.5
scan and test in    5529.4    5665.7    5745.3    31.1     21.9     4.5
scan and test out   5595.1    5669.2    5702.3    130.1    89.4     63.4
resets in           269.3     461.4     565.7     80.1     52.0     35.1
partition pins out  5697.4    5777.4    5819.7    22.6     19.1     11.9
partition pins in   5615.0    5728.3    5789.8    56.3     21.9     4.5
==================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
