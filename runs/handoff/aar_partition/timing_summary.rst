.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of aar_partition
=======================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s72 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      16.3       0.0        0             25.3      0.0       0            16.3            25.3
func     TT      155.4      0.0        0             17.1      0.0       0            155.4           17.1
func     FF      211.5      0.0        0             9.2       0.0       0            211.5           9.2
shift    SS      8025.2     0.0        0             25.3      0.0       0            8025.2          25.3
shift    TT      8367.9     0.0        0             17.1      0.0       0            8367.9          17.1
shift    FF      8560.0     0.0        0             9.2       0.0       0            8560.0          9.2
capture  SS      9016.3     0.0        0             25.3      0.0       0            9016.3          25.3
capture  TT      9155.4     0.0        0             17.1      0.0       0            9155.4          17.1
capture  FF      9211.5     0.0        0             9.2       0.0       0            9211.5          9.2
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  =====  =====  ======  ===  ======  =====================================================================================
mode     corner  clock  check  WNS     TNS  misses  worst path
=======  ======  =====  =====  ======  ===  ======  =====================================================================================
func     SS      clk    setup  16.3    0.0  0       u_insert_unit.write_entries[169]_reg/QN -> u_insert_unit.looped_match[2]_reg/D
func     SS      clk    hold   25.3    0.0  0       u_resolve_unit.capture_color[97]_reg/QN -> u_insert_unit.decide_high[18]_reg/SI
func     TT      clk    setup  155.4   0.0  0       in_valid -> _31186_/ENA
func     TT      clk    hold   17.1    0.0  0       u_insert_unit.write_entries[194]_reg/QN -> u_insert_unit.decide_color[23]_reg/SI
func     FF      clk    setup  211.5   0.0  0       in_valid -> _31186_/ENA
func     FF      clk    hold   9.2     0.0  0       u_insert_unit.write_pixel[5]_reg/QN -> entry[1].pair[1].u_regfile.u_macro/waddr_in[4]
shift    SS      clk    setup  8025.2  0.0  0       scan_en -> _31172_/SE
shift    SS      clk    hold   25.3    0.0  0       u_resolve_unit.capture_color[97]_reg/QN -> u_insert_unit.decide_high[18]_reg/SI
shift    TT      clk    setup  8367.9  0.0  0       scan_en -> _31172_/SE
shift    TT      clk    hold   17.1    0.0  0       u_insert_unit.write_entries[194]_reg/QN -> u_insert_unit.decide_color[23]_reg/SI
shift    FF      clk    setup  8560.0  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    FF      clk    hold   9.2     0.0  0       u_insert_unit.write_pixel[5]_reg/QN -> entry[1].pair[1].u_regfile.u_macro/waddr_in[4]
capture  SS      clk    setup  9016.3  0.0  0       u_insert_unit.write_entries[169]_reg/QN -> u_insert_unit.looped_match[2]_reg/D
capture  SS      clk    hold   25.3    0.0  0       u_resolve_unit.capture_color[97]_reg/QN -> u_insert_unit.decide_high[18]_reg/SI
capture  TT      clk    setup  9155.4  0.0  0       in_valid -> _31186_/ENA
capture  TT      clk    hold   17.1    0.0  0       u_insert_unit.write_entries[194]_reg/QN -> u_insert_unit.decide_color[23]_reg/SI
capture  FF      clk    setup  9211.5  0.0  0       in_valid -> _31186_/ENA
capture  FF      clk    hold   9.2     0.0  0       u_insert_unit.write_pixel[5]_reg/QN -> entry[1].pair[1].u_regfile.u_macro/waddr_in[4]
=======  ======  =====  =====  ======  ===  ======  =====================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    60.4      155.4     211.5     82.0     48.9     27.9
fragment input out   230.2     271.0     295.1     117.2    80.7     58.6
resolved pixels in   81.6      180.0     231.3     111.4    62.3     36.2
resolved pixels out  149.1     216.4     256.4     111.9    79.0     59.8
configuration in     82.7      183.7     235.1     86.4     47.0     26.1
memory test in       99.3      190.8     239.8     94.9     50.2     27.3
memory test out      85.8      186.6     239.8     151.7    100.5    65.7
scan in              81.3      179.7     231.7     68.6     40.1     24.6
scan out             149.0     218.7     257.6     122.6    82.5     59.3
reset in             88.2      185.2     236.0     105.3    59.5     34.9
===================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9060.4    9155.4    9211.5    82.0     48.9     27.9
fragment input out   9230.2    9271.0    9295.1    117.2    80.7     58.6
resolved pixels in   9081.6    9180.0    9231.3    111.4    62.3     36.2
resolved pixels out  9149.1    9216.4    9256.4    111.9    79.0     59.8
configuration in     9082.7    9183.7    9235.1    86.4     47.0     26.1
memory test in       9099.3    9190.8    9239.8    94.9     50.2     27.3
memory test out      9085.8    9186.6    9239.8    151.7    100.5    65.7
scan in              8025.2    8367.9    8560.0    68.6     40.1     24.6
scan out             9149.0    9218.7    9257.6    122.6    82.5     59.3
reset in             9088.2    9185.2    9236.0    105.3    59.5     34.9
===================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9060.4    9155.4    9211.5    82.0     48.9     27.9
fragment input out   9230.2    9271.0    9295.1    117.2    80.7     58.6
resolved pixels in   9081.6    9180.0    9231.3    111.4    62.3     36.2
resolved pixels out  9149.1    9216.4    9256.4    111.9    79.0     59.8
configuration in     9082.7    9183.7    9235.1    86.4     47.0     26.1
memory test in       9099.3    9190.8    9239.8    94.9     50.2     27.3
memory test out      9085.8    9186.6    9239.8    151.7    100.5    65.7
scan in              9081.3    9179.7    9231.7    68.6     40.1     24.6
scan out             9149.0    9218.7    9257.6    122.6    82.5     59.3
reset in             9088.2    9185.2    9236.0    105.3    59.5     34.9
===================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
