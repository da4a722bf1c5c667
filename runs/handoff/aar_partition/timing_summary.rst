.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of aar_partition
=======================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s64 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      17.8       0.0        0             27.3      0.0       0            17.8            27.3
func     TT      154.9      0.0        0             19.2      0.0       0            154.9           19.2
func     FF      210.9      0.0        0             10.2      0.0       0            210.9           10.2
shift    SS      8023.1     0.0        0             27.3      0.0       0            8023.1          27.3
shift    TT      8365.1     0.0        0             19.2      0.0       0            8365.1          19.2
shift    FF      8558.3     0.0        0             10.2      0.0       0            8558.3          10.2
capture  SS      9017.8     0.0        0             27.3      0.0       0            9017.8          27.3
capture  TT      9154.9     0.0        0             19.2      0.0       0            9154.9          19.2
capture  FF      9210.9     0.0        0             10.2      0.0       0            9210.9          10.2
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  =====  =====  ======  ===  ======  =========================================================================================
mode     corner  clock  check  WNS     TNS  misses  worst path
=======  ======  =====  =====  ======  ===  ======  =========================================================================================
func     SS      clk    setup  17.8    0.0  0       u_insert_unit.decide_entries[169]_reg/QN -> _31160_/ENA
func     SS      clk    hold   27.3    0.0  0       u_insert_unit.write_entries[1]_reg/QN -> u_bist.fail[1]_reg/SI
func     TT      clk    setup  154.9   0.0  0       in_valid -> _31186_/ENA
func     TT      clk    hold   19.2    0.0  0       u_resolve_unit.capture_color[97]_reg/QN -> u_insert_unit.decide_high[18]_reg/SI
func     FF      clk    setup  210.9   0.0  0       in_valid -> _31186_/ENA
func     FF      clk    hold   10.2    0.0  0       u_insert_unit.write_entries[51]_reg/QN -> entry[0].pair[1].u_regfile.u_macro/wdata_in[51]
shift    SS      clk    setup  8023.1  0.0  0       scan_en -> _31172_/SE
shift    SS      clk    hold   27.3    0.0  0       u_insert_unit.write_entries[1]_reg/QN -> u_bist.fail[1]_reg/SI
shift    TT      clk    setup  8365.1  0.0  0       scan_en -> _31172_/SE
shift    TT      clk    hold   19.2    0.0  0       u_resolve_unit.capture_color[97]_reg/QN -> u_insert_unit.decide_high[18]_reg/SI
shift    FF      clk    setup  8558.3  0.0  0       scan_en -> _31172_/SE
shift    FF      clk    hold   10.2    0.0  0       u_insert_unit.write_entries[51]_reg/QN -> entry[0].pair[1].u_regfile.u_macro/wdata_in[51]
capture  SS      clk    setup  9017.8  0.0  0       u_insert_unit.decide_entries[169]_reg/QN -> _31160_/ENA
capture  SS      clk    hold   27.3    0.0  0       u_insert_unit.write_entries[1]_reg/QN -> u_bist.fail[1]_reg/SI
capture  TT      clk    setup  9154.9  0.0  0       in_valid -> _31186_/ENA
capture  TT      clk    hold   19.2    0.0  0       u_resolve_unit.capture_color[97]_reg/QN -> u_insert_unit.decide_high[18]_reg/SI
capture  FF      clk    setup  9210.9  0.0  0       in_valid -> _31186_/ENA
capture  FF      clk    hold   10.2    0.0  0       u_insert_unit.write_entries[51]_reg/QN -> entry[0].pair[1].u_regfile.u_macro/wdata_in[51]
=======  ======  =====  =====  ======  ===  ======  =========================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    60.0      154.9     210.9     82.0     49.3     28.1
fragment input out   225.5     267.9     293.2     118.1    81.3     59.1
resolved pixels in   84.8      182.5     232.5     109.0    61.0     35.1
resolved pixels out  147.9     215.8     256.5     112.3    79.0     59.8
configuration in     81.3      182.8     234.2     86.7     47.6     26.6
memory test in       100.2     191.4     240.1     94.3     49.8     26.8
memory test out      84.0      185.7     240.7     150.2    101.9    66.1
scan in              81.9      180.3     232.0     69.8     42.2     26.1
scan out             150.3     219.9     258.9     122.6    82.1     59.1
reset in             87.9      185.2     235.8     105.9    59.6     34.9
===================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9060.0    9154.9    9210.9    82.0     49.3     28.1
fragment input out   9225.5    9267.9    9293.2    118.1    81.3     59.1
resolved pixels in   9084.9    9182.5    9232.5    109.0    61.0     35.1
resolved pixels out  9147.9    9215.8    9256.5    112.3    79.0     59.8
configuration in     9081.3    9182.8    9234.2    86.7     47.6     26.6
memory test in       9100.2    9191.4    9240.1    94.3     49.8     26.8
memory test out      9084.0    9185.7    9240.7    150.2    101.9    66.1
scan in              8023.1    8365.1    8558.3    69.8     42.2     26.1
scan out             9150.3    9219.9    9258.9    122.6    82.1     59.1
reset in             9087.9    9185.2    9235.8    105.9    59.6     34.9
===================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9060.0    9154.9    9210.9    82.0     49.3     28.1
fragment input out   9225.5    9267.9    9293.2    118.1    81.3     59.1
resolved pixels in   9084.9    9182.5    9232.5    109.0    61.0     35.1
resolved pixels out  9147.9    9215.8    9256.5    112.3    79.0     59.8
configuration in     9081.3    9182.8    9234.2    86.7     47.6     26.6
memory test in       9100.2    9191.4    9240.1    94.3     49.8     26.8
memory test out      9084.0    9185.7    9240.7    150.2    101.9    66.1
scan in              9081.9    9180.3    9232.0    69.8     42.2     26.1
scan out             9150.3    9219.9    9258.9    122.6    82.1     59.1
reset in             9087.9    9185.2    9235.8    105.9    59.6     34.9
===================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
