.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of aar_partition
=======================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s15 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      19.1       0.0        0             16.4      0.0       0            19.1            16.4
func     TT      155.1      0.0        0             13.1      0.0       0            155.1           13.1
func     FF      211.4      0.0        0             2.4       0.0       0            211.4           2.4
shift    SS      8097.1     0.0        0             16.4      0.0       0            8097.1          16.4
shift    TT      8416.5     0.0        0             13.1      0.0       0            8416.5          13.1
shift    FF      8602.7     0.0        0             2.4       0.0       0            8602.7          2.4
capture  SS      9019.1     0.0        0             16.4      0.0       0            9019.1          16.4
capture  TT      9155.1     0.0        0             13.1      0.0       0            9155.1          13.1
capture  FF      9211.4     0.0        0             2.4       0.0       0            9211.4          2.4
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  =====  =====  ======  ===  ======  ==================================================================================
mode     corner  clock  check  WNS     TNS  misses  worst path
=======  ======  =====  =====  ======  ===  ======  ==================================================================================
func     SS      clk    setup  19.1    0.0  0       u_insert_unit.decide_entries[111]_reg/QN -> u_insert_unit.write_entries[202]_reg/D
func     SS      clk    hold   16.4    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
func     TT      clk    setup  155.1   0.0  0       in_valid -> _31822_/ENA
func     TT      clk    hold   13.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
func     FF      clk    setup  211.4   0.0  0       in_valid -> _31822_/ENA
func     FF      clk    hold   2.4     0.0  0       u_resolve_unit.reading_reg/QN -> u_resolve_unit.read_valid_reg/D
shift    SS      clk    setup  8097.1  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    SS      clk    hold   16.4    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
shift    TT      clk    setup  8416.5  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    TT      clk    hold   13.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
shift    FF      clk    setup  8602.7  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    FF      clk    hold   2.4     0.0  0       u_resolve_unit.reading_reg/QN -> u_resolve_unit.read_valid_reg/D
capture  SS      clk    setup  9019.1  0.0  0       u_insert_unit.decide_entries[111]_reg/QN -> u_insert_unit.write_entries[202]_reg/D
capture  SS      clk    hold   16.4    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
capture  TT      clk    setup  9155.1  0.0  0       in_valid -> _31822_/ENA
capture  TT      clk    hold   13.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
capture  FF      clk    setup  9211.4  0.0  0       in_valid -> _31822_/ENA
capture  FF      clk    hold   2.4     0.0  0       u_resolve_unit.reading_reg/QN -> u_resolve_unit.read_valid_reg/D
=======  ======  =====  =====  ======  ===  ======  ==================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    60.2      155.1     211.4     82.3     47.5     26.8
fragment input out   189.6     248.0     279.5     137.3    94.3     66.8
resolved pixels in   94.9      186.0     234.7     106.5    58.2     34.9
resolved pixels out  126.2     204.0     247.1     113.8    78.9     56.3
configuration in     65.2      171.2     229.2     86.0     47.9     28.0
memory test in       81.5      180.1     233.7     113.9    58.8     31.5
memory test out      50.5      164.6     225.8     131.4    85.1     54.4
scan in              91.8      185.9     237.2     52.5     29.4     17.5
scan out             98.9      184.9     230.0     104.3    72.5     50.8
reset in             79.8      178.5     232.1     116.9    65.4     38.8
===================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9060.2    9155.1    9211.4    82.3     47.5     26.8
fragment input out   9189.6    9248.0    9279.5    137.3    94.3     66.8
resolved pixels in   9094.9    9186.0    9234.7    106.5    58.2     34.9
resolved pixels out  9126.2    9204.0    9247.1    113.8    78.9     56.3
configuration in     9065.2    9171.2    9229.2    86.0     47.9     28.0
memory test in       9081.5    9180.1    9233.7    113.9    58.8     31.5
memory test out      9050.5    9164.6    9225.8    131.4    85.1     54.4
scan in              8097.1    8416.5    8602.7    52.5     29.4     17.5
scan out             9098.9    9184.9    9230.0    104.3    72.5     50.8
reset in             9079.8    9178.5    9232.1    116.9    65.4     38.8
===================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9060.2    9155.1    9211.4    82.3     47.5     26.8
fragment input out   9189.6    9248.0    9279.5    137.3    94.3     66.8
resolved pixels in   9094.9    9186.0    9234.7    106.5    58.2     34.9
resolved pixels out  9126.2    9204.0    9247.1    113.8    78.9     56.3
configuration in     9065.2    9171.2    9229.2    86.0     47.9     28.0
memory test in       9081.5    9180.1    9233.7    113.9    58.8     31.5
memory test out      9050.5    9164.6    9225.8    131.4    85.1     54.4
scan in              9091.8    9185.9    9237.2    52.5     29.4     17.5
scan out             9098.9    9184.9    9230.0    104.3    72.5     50.8
reset in             9079.8    9178.5    9232.1    116.9    65.4     38.8
===================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
