.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of aar_partition
=======================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s34 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      18.1       0.0        0             18.9      0.0       0            18.1            18.9
func     TT      155.1      0.0        0             15.1      0.0       0            155.1           15.1
func     FF      210.9      0.0        0             3.7       0.0       0            210.9           3.7
shift    SS      8086.3     0.0        0             18.9      0.0       0            8086.3          18.9
shift    TT      8408.8     0.0        0             15.1      0.0       0            8408.8          15.1
shift    FF      8594.6     0.0        0             3.7       0.0       0            8594.6          3.7
capture  SS      9018.1     0.0        0             18.9      0.0       0            9018.1          18.9
capture  TT      9155.1     0.0        0             15.1      0.0       0            9155.1          15.1
capture  FF      9210.9     0.0        0             3.7       0.0       0            9210.9          3.7
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  =====  =====  ======  ===  ======  =========================================================================================
mode     corner  clock  check  WNS     TNS  misses  worst path
=======  ======  =====  =====  ======  ===  ======  =========================================================================================
func     SS      clk    setup  18.1    0.0  0       u_insert_unit.decide_entries[111]_reg/QN -> u_insert_unit.write_entries[70]_reg/D
func     SS      clk    hold   18.9    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
func     TT      clk    setup  155.1   0.0  0       in_valid -> _31822_/ENA
func     TT      clk    hold   15.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
func     FF      clk    setup  210.9   0.0  0       in_valid -> _31822_/ENA
func     FF      clk    hold   3.7     0.0  0       u_insert_unit.write_entries[195]_reg/QN -> entry[3].pair[1].u_regfile.u_macro/wdata_in[3]
shift    SS      clk    setup  8086.3  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    SS      clk    hold   18.9    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
shift    TT      clk    setup  8408.8  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    TT      clk    hold   15.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
shift    FF      clk    setup  8594.6  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    FF      clk    hold   3.7     0.0  0       u_insert_unit.write_entries[195]_reg/QN -> entry[3].pair[1].u_regfile.u_macro/wdata_in[3]
capture  SS      clk    setup  9018.1  0.0  0       u_insert_unit.decide_entries[111]_reg/QN -> u_insert_unit.write_entries[70]_reg/D
capture  SS      clk    hold   18.9    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
capture  TT      clk    setup  9155.1  0.0  0       in_valid -> _31822_/ENA
capture  TT      clk    hold   15.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
capture  FF      clk    setup  9210.9  0.0  0       in_valid -> _31822_/ENA
capture  FF      clk    hold   3.7     0.0  0       u_insert_unit.write_entries[195]_reg/QN -> entry[3].pair[1].u_regfile.u_macro/wdata_in[3]
=======  ======  =====  =====  ======  ===  ======  =========================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    57.1      155.1     210.9     78.3     47.0     26.1
fragment input out   194.9     249.3     280.8     141.4    94.8     67.5
resolved pixels in   93.7      187.8     236.0     100.8    56.2     32.6
resolved pixels out  128.1     202.6     246.2     117.9    79.7     57.8
configuration in     63.3      172.5     230.0     82.6     47.9     27.4
memory test in       79.3      181.1     234.4     109.2    57.5     29.9
memory test out      50.9      162.2     224.4     132.9    83.6     53.5
scan in              88.5      186.2     237.3     49.6     29.9     17.3
scan out             100.2     183.4     228.8     107.7    72.5     51.2
reset in             77.2      179.4     232.6     112.3    64.1     37.1
===================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9057.1    9155.1    9210.9    78.3     47.0     26.1
fragment input out   9194.9    9249.3    9280.8    141.4    94.8     67.5
resolved pixels in   9093.7    9187.8    9236.0    100.8    56.2     32.6
resolved pixels out  9128.1    9202.6    9246.2    117.9    79.7     57.8
configuration in     9063.3    9172.5    9230.0    82.6     47.9     27.4
memory test in       9079.3    9181.2    9234.4    109.2    57.5     29.9
memory test out      9050.9    9162.2    9224.4    132.9    83.6     53.5
scan in              8086.3    8408.8    8594.6    49.6     29.9     17.3
scan out             9100.2    9183.4    9228.8    107.7    72.5     51.2
reset in             9077.2    9179.4    9232.6    112.3    64.1     37.1
===================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9057.1    9155.1    9210.9    78.3     47.0     26.1
fragment input out   9194.9    9249.3    9280.8    141.4    94.8     67.5
resolved pixels in   9093.7    9187.8    9236.0    100.8    56.2     32.6
resolved pixels out  9128.1    9202.6    9246.2    117.9    79.7     57.8
configuration in     9063.3    9172.5    9230.0    82.6     47.9     27.4
memory test in       9079.3    9181.2    9234.4    109.2    57.5     29.9
memory test out      9050.9    9162.2    9224.4    132.9    83.6     53.5
scan in              9088.5    9186.2    9237.3    49.6     29.9     17.3
scan out             9100.2    9183.4    9228.8    107.7    72.5     51.2
reset in             9077.2    9179.4    9232.6    112.3    64.1     37.1
===================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
