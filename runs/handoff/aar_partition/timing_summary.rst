.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

Timing of aar_partition
=======================

Each mode is timed at each corner in a session of its own, on the final netlist with the sign-off run's parasitics and the constraints of the checkout, with clocks propagated. Slack and TNS are in ps. The sign-off columns give the worst slack that sign-off run s51 reported for the mode and corner (setup, output and recovery checks, and hold, output and removal checks).

=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
mode     corner  setup WNS  setup TNS  setup misses  hold WNS  hold TNS  hold misses  sign-off setup  sign-off hold
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============
func     SS      16.6       0.0        0             19.1      0.0       0            16.6            19.1
func     TT      154.9      0.0        0             15.6      0.0       0            154.9           15.6
func     FF      212.5      0.0        0             4.0       0.0       0            212.5           4.0
shift    SS      8093.2     0.0        0             19.1      0.0       0            8093.2          19.1
shift    TT      8414.5     0.0        0             15.6      0.0       0            8414.5          15.6
shift    FF      8601.5     0.0        0             4.0       0.0       0            8601.5          4.0
capture  SS      9016.6     0.0        0             19.1      0.0       0            9016.6          19.1
capture  TT      9154.9     0.0        0             15.6      0.0       0            9154.9          15.6
capture  FF      9212.5     0.0        0             4.0       0.0       0            9212.5          4.0
=======  ======  =========  =========  ============  ========  ========  ===========  ==============  =============

By capture clock
----------------

=======  ======  =====  =====  ======  ===  ======  =========================================================================================
mode     corner  clock  check  WNS     TNS  misses  worst path
=======  ======  =====  =====  ======  ===  ======  =========================================================================================
func     SS      clk    setup  16.6    0.0  0       u_insert_unit.write_entries[255]_reg/QN -> u_insert_unit.looped_weaker[3]_reg/D
func     SS      clk    hold   19.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
func     TT      clk    setup  154.9   0.0  0       in_valid -> _31822_/ENA
func     TT      clk    hold   15.6    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
func     FF      clk    setup  212.5   0.0  0       in_valid -> _31822_/ENA
func     FF      clk    hold   4.0     0.0  0       u_insert_unit.write_entries[192]_reg/QN -> entry[3].pair[1].u_regfile.u_macro/wdata_in[0]
shift    SS      clk    setup  8093.2  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    SS      clk    hold   19.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
shift    TT      clk    setup  8414.5  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    TT      clk    hold   15.6    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
shift    FF      clk    setup  8601.5  0.0  0       scan_en -> u_bist.u_clock_gate.u_icg/SE
shift    FF      clk    hold   4.0     0.0  0       u_insert_unit.write_entries[192]_reg/QN -> entry[3].pair[1].u_regfile.u_macro/wdata_in[0]
capture  SS      clk    setup  9016.6  0.0  0       u_insert_unit.write_entries[255]_reg/QN -> u_insert_unit.looped_weaker[3]_reg/D
capture  SS      clk    hold   19.1    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
capture  TT      clk    setup  9154.9  0.0  0       in_valid -> _31822_/ENA
capture  TT      clk    hold   15.6    0.0  0       u_resolve_unit.px_color[18]_reg/QN -> u_resolve_unit.queue[1][19]_reg/SI
capture  FF      clk    setup  9212.5  0.0  0       in_valid -> _31822_/ENA
capture  FF      clk    hold   4.0     0.0  0       u_insert_unit.write_entries[192]_reg/QN -> entry[3].pair[1].u_regfile.u_macro/wdata_in[0]
=======  ======  =====  =====  ======  ===  ======  =========================================================================================

By interface
------------

The worst path from the interface's inputs (in) and to its outputs (out), at each corner.

func mode
~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    56.1      154.9     212.5     81.1     48.9     28.6
fragment input out   193.8     248.7     278.9     142.1    94.9     66.1
resolved pixels in   93.1      188.1     238.3     101.1    55.7     32.9
resolved pixels out  119.0     195.4     238.8     118.0    80.4     57.7
configuration in     63.5      172.9     232.0     83.2     48.2     27.5
memory test in       78.8      181.1     236.2     109.6    57.4     30.7
memory test out      45.4      159.4     221.4     136.7    85.9     54.1
scan in              89.3      187.3     239.3     47.7     28.5     18.0
scan out             101.6     185.7     231.7     104.5    70.4     48.3
reset in             73.7      177.2     232.9     114.8    66.0     39.7
===================  ========  ========  ========  =======  =======  =======

shift mode
~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9056.1    9154.9    9212.5    81.1     48.9     28.6
fragment input out   9193.8    9248.7    9278.9    142.1    94.9     66.1
resolved pixels in   9093.1    9188.1    9238.3    101.1    55.7     32.9
resolved pixels out  9119.0    9195.4    9238.8    118.0    80.4     57.7
configuration in     9063.5    9172.9    9232.0    83.2     48.2     27.5
memory test in       9078.8    9181.1    9236.2    109.6    57.4     30.7
memory test out      9045.4    9159.4    9221.4    136.7    85.9     54.1
scan in              8093.2    8414.5    8601.5    47.7     28.5     18.0
scan out             9101.6    9185.7    9231.7    104.5    70.4     48.3
reset in             9073.7    9177.2    9232.9    114.8    66.0     39.7
===================  ========  ========  ========  =======  =======  =======

capture mode
~~~~~~~~~~~~

===================  ========  ========  ========  =======  =======  =======
interface            setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
===================  ========  ========  ========  =======  =======  =======
fragment input in    9056.1    9154.9    9212.5    81.1     48.9     28.6
fragment input out   9193.8    9248.7    9278.9    142.1    94.9     66.1
resolved pixels in   9093.1    9188.1    9238.3    101.1    55.7     32.9
resolved pixels out  9119.0    9195.4    9238.8    118.0    80.4     57.7
configuration in     9063.5    9172.9    9232.0    83.2     48.2     27.5
memory test in       9078.8    9181.1    9236.2    109.6    57.4     30.7
memory test out      9045.4    9159.4    9221.4    136.7    85.9     54.1
scan in              9089.3    9187.3    9239.3    47.7     28.5     18.0
scan out             9101.6    9185.7    9231.7    104.5    70.4     48.3
reset in             9073.7    9177.2    9232.9    114.8    66.0     39.7
===================  ========  ========  ========  =======  =======  =======

The worst paths of every clock and interface are in ``timing/<mode>_<corner>.rpt``.
