.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of hussar_aar
====================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s35 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      14.9       0.0        0             25.3      0.0       0            14.9            25.3
func     TT      132.6      0.0        0             17.6      0.0       0            132.6           17.6
func     FF      195.5      0.0        0             5.2       0.0       0            195.5           5.2
shift    SS      815.3      0.0        0             25.3      0.0       0            815.3           25.3
shift    TT      876.0      0.0        0             17.6      0.0       0            876.0           17.6
shift    FF      904.6      0.0        0             5.2       0.0       0            904.6           5.2
capture  SS      194.2      0.0        0             25.3      0.0       0            194.2           25.3
capture  TT      420.6      0.0        0             17.6      0.0       0            420.6           17.6
capture  FF      540.7      0.0        0             5.2       0.0       0            540.7           5.2
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  ========  =====  =====  ===  ======  ===============================================================================================
mode     corner  clock     check  WNS    TNS  misses  worst path
=======  ======  ========  =====  =====  ===  ======  ===============================================================================================
func     SS      clk       setup  14.9   0.0  0       m_axis_tready -> u_hub.u_stream.place_1[9]_reg/D
func     SS      ring_clk  setup  863.4  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
func     SS      clk       hold   25.3   0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.cfg_clear_color[14]_reg/SI
func     SS      ring_clk  hold   28.7   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
func     TT      clk       setup  132.6  0.0  0       m_axis_tready -> u_hub.u_stream.place_1[9]_reg/D
func     TT      ring_clk  setup  908.0  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
func     TT      clk       hold   17.6   0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.cfg_clear_color[14]_reg/SI
func     TT      ring_clk  hold   20.2   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
func     FF      clk       setup  195.5  0.0  0       m_axis_tready -> u_hub.u_stream.place_1[9]_reg/D
func     FF      ring_clk  setup  932.3  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
func     FF      clk       hold   5.2    0.0  0       u_hub.u_stream.place_2[36]_reg/QN -> u_hub.u_stream.place_0[54]_reg/SI
func     FF      ring_clk  hold   10.6   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
shift    SS      clk       setup  815.3  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
shift    SS      ring_clk  setup  863.4  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
shift    SS      clk       hold   25.3   0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.cfg_clear_color[14]_reg/SI
shift    SS      ring_clk  hold   28.7   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
shift    TT      clk       setup  876.0  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
shift    TT      ring_clk  setup  908.0  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
shift    TT      clk       hold   17.6   0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.cfg_clear_color[14]_reg/SI
shift    TT      ring_clk  hold   20.2   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
shift    FF      clk       setup  904.6  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
shift    FF      ring_clk  setup  932.3  0.0  0       u_ring.u_core_port.test_result[27]_reg/QN -> u_ring.u_node.failures[27]_reg/D
shift    FF      clk       hold   5.2    0.0  0       u_hub.u_stream.place_2[36]_reg/QN -> u_hub.u_stream.place_0[54]_reg/SI
shift    FF      ring_clk  hold   10.6   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
capture  SS      clk       setup  194.2  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  SS      ring_clk  setup  599.2  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage1_reg/RESETN
capture  SS      clk       hold   25.3   0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.cfg_clear_color[14]_reg/SI
capture  SS      ring_clk  hold   28.7   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
capture  TT      clk       setup  420.6  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  TT      ring_clk  setup  718.7  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage1_reg/RESETN
capture  TT      clk       hold   17.6   0.0  0       u_ring.u_core_port.u_commit_sync.stage1_reg/QN -> u_ring.u_core_port.cfg_clear_color[14]_reg/SI
capture  TT      ring_clk  hold   20.2   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
capture  FF      clk       setup  540.7  0.0  0       rst_n -> u_core_reset.stage2_reg/RESETN
capture  FF      ring_clk  setup  771.8  0.0  0       ring_rst_n -> u_ring.u_ring_reset_sync.stage1_reg/RESETN
capture  FF      clk       hold   5.2    0.0  0       u_hub.u_stream.place_2[36]_reg/QN -> u_hub.u_stream.place_0[54]_reg/SI
capture  FF      ring_clk  hold   10.6   0.0  0       scan_in[19] -> u_ring.u_node.position[1]_reg/SI
=======  ======  ========  =====  =====  ===  ======  ===============================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   15.3      184.2     272.2     61.0     37.7     21.0
fragment input out  64.7      170.2     231.2     115.9    78.8     57.7
stream output in    14.9      132.6     195.5     43.8     34.9     10.4
stream output out   59.2      199.3     276.3     136.9    99.5     69.6
register ring in    5714.3    5807.7    5849.6    40.1     28.7     19.2
register ring out   5733.1    5800.4    5843.0    125.3    84.9     63.5
scan and test in    167.3     269.2     314.7     28.7     20.2     8.3
scan and test out   98.5      211.8     278.2     118.9    81.5     58.4
resets in           815.3     876.0     904.6     none     none     none
partition pins out  141.8     307.5     353.3     43.9     38.1     27.5
partition pins in   42.8      286.2     347.8     53.0     25.1     8.3
==================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9015.3    9184.2    9272.2    61.0     37.7     21.0
fragment input out  9064.7    9170.2    9231.2    115.9    78.8     57.7
stream output in    9014.9    9132.6    9195.5    43.8     34.9     10.4
stream output out   9059.2    9199.3    9276.3    136.9    99.5     69.6
register ring in    5714.3    5807.7    5849.6    40.1     28.7     19.2
register ring out   5733.1    5800.4    5843.0    125.3    84.9     63.5
scan and test in    2093.7    3035.4    3571.2    28.7     20.2     8.3
scan and test out   5548.5    5661.8    5728.2    118.9    81.5     58.4
resets in           815.3     876.0     904.6     none     none     none
partition pins out  5674.2    5757.5    5803.3    43.9     38.1     27.5
partition pins in   2093.7    3035.4    3571.2    53.0     25.1     8.3
==================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

==================  ========  ========  ========  =======  =======  =======
interface           setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
==================  ========  ========  ========  =======  =======  =======
fragment input in   9015.3    9184.2    9272.2    61.0     37.7     21.0
fragment input out  9064.7    9170.2    9231.2    115.9    78.8     57.7
stream output in    9014.9    9132.6    9195.5    43.8     34.9     10.4
stream output out   9059.2    9199.3    9276.3    136.9    99.5     69.6
register ring in    5714.3    5807.7    5849.6    40.1     28.7     19.2
register ring out   5733.1    5800.4    5843.0    125.3    84.9     63.5
scan and test in    5617.3    5719.2    5764.7    28.7     20.2     8.3
scan and test out   5548.5    5661.8    5728.2    118.9    81.5     58.4
resets in           194.2     420.6     540.7     111.4    86.8     67.9
partition pins out  5674.2    5757.5    5803.3    43.9     38.1     27.5
partition pins in   5617.3    5736.2    5797.8    53.0     25.1     8.3
==================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
