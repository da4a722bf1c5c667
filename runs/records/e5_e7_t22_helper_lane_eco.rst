Runs e5 to e7 and t22: helper lanes by a metal-only change of the top
======================================================================

The change request
------------------

The shader cluster marks a helper invocation's fragment with a coverage
above 32 (it drives 63). Such a fragment must have no effect, as a fragment
with coverage 0 has none, but release 1.2's crossbar took a coverage above
32 as 32, so a helper lane painted its pixel as if fully covered. From
release 1.3 a lane of coverage 33 to 63 passes on coverage 0 (specification,
section Fragment lanes). The base layers of release 1.2 are fixed, so the
change is made by metal only on release 1.2's routed top (t20).

Logic before and after
----------------------

Each partition's ``in_coverage`` register takes the coverage of the lane
that the partition picks. On the 1.2 top, bits 0 to 4 of that select are
already gated by ``coverage[5]`` (a lane above 32 gives 0 there), and bit 5
is the OR over the picked lane of its ``coverage[5]``. The cone of bit 5 of
partition 0 reads each lane's ``coverage[5]`` inverted, from the QN pin of
``main_beat[72*lane+41]_reg``, on one pin of an OA222 or OAI21::

    g_out[0].coverage[5] = _13509_ OAI21x1 (A1=_01478_ lane 3 QN, A2=not pick 3, B=_04383_)
    _04383_              = _13508_ OA222x2 (A1=_01550_ lane 2 QN, B2=_01622_ lane 1 QN, C2=_01694_ lane 0 QN, ...)

The 1.3 RTL gives bit 5 only for a coverage of exactly 32. Its synthesis
(``make synth-hussar_aar``) builds that term from the lane's six coverage
registers into every partition's bit 5, for lane 2 for example::

    _04366_ = _13484_ AND4x1 (A=INV(main_beat[185] QN), B=_01553_, C=_01555_, D=AND3(_01551_, _01552_, _01554_))

So the change gives each lane a net that is low only for a coverage of 32,
``full_n = ~(~q5 & q4 & q3 & q2 & q1 & q0)`` with q the six registers' QN
pins, and moves the lane's four bit-5 pins (one a partition) from the QN
net of bit 5 to it. Each lane's term takes six cells of one spare group
beside its coverage registers: two NAND2 (``q0 q1`` and ``q2 q3``), a NOR2
of both, the AOI21 as a NAND2 with ``q4`` (its B input stays on the tie
net), a NOR2 with ``q5`` and an inverter. The script is
``eco/hussar_aar/helper_lanes.tcl``; it checks each of the 16 moved pins
against the net that it expects before it moves it.

Spares used
-----------

24 spares of four groups (``make spares-hussar_aar`` marks them used in
``runs/spares/hussar_aar.tsv``). Locations are the cells' centres in um.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - x, y
     - drives
   * - ``spare_g29_aoi21_1``
     - AOI21x1
     - 260.010, 103.275
     - ``u_hub.u_crossbar.helper_lane3_low_n``
   * - ``spare_g29_inv_1``
     - INVx1
     - 259.065, 103.005
     - ``u_hub.u_crossbar.helper_lane3_full_n``
   * - ``spare_g29_nand2_1``
     - NAND2x1
     - 259.632, 102.465
     - ``u_hub.u_crossbar.helper_lane3_low01_n``
   * - ``spare_g29_nand2_2``
     - NAND2x1
     - 259.038, 103.275
     - ``u_hub.u_crossbar.helper_lane3_low23_n``
   * - ``spare_g29_nor2_1``
     - NOR2x1
     - 259.740, 104.085
     - ``u_hub.u_crossbar.helper_lane3_low0123``
   * - ``spare_g29_nor2_2``
     - NOR2x1
     - 259.956, 102.735
     - ``u_hub.u_crossbar.helper_lane3_full``
   * - ``spare_g35_aoi21_1``
     - AOI21x1
     - 272.268, 113.535
     - ``u_hub.u_crossbar.helper_lane0_low_n``
   * - ``spare_g35_inv_1``
     - INVx1
     - 274.617, 112.185
     - ``u_hub.u_crossbar.helper_lane0_full_n``
   * - ``spare_g35_nand2_1``
     - NAND2x1
     - 270.270, 108.405
     - ``u_hub.u_crossbar.helper_lane0_low01_n``
   * - ``spare_g35_nand2_2``
     - NAND2x1
     - 271.512, 108.405
     - ``u_hub.u_crossbar.helper_lane0_low23_n``
   * - ``spare_g35_nor2_1``
     - NOR2x1
     - 272.430, 108.135
     - ``u_hub.u_crossbar.helper_lane0_low0123``
   * - ``spare_g35_nor2_2``
     - NOR2x1
     - 272.484, 108.405
     - ``u_hub.u_crossbar.helper_lane0_full``
   * - ``spare_g39_aoi21_1``
     - AOI21x1
     - 282.528, 103.275
     - ``u_hub.u_crossbar.helper_lane2_low_n``
   * - ``spare_g39_inv_1``
     - INVx1
     - 281.907, 103.005
     - ``u_hub.u_crossbar.helper_lane2_full_n``
   * - ``spare_g39_nand2_1``
     - NAND2x1
     - 282.150, 103.005
     - ``u_hub.u_crossbar.helper_lane2_low01_n``
   * - ``spare_g39_nand2_2``
     - NAND2x1
     - 282.150, 103.545
     - ``u_hub.u_crossbar.helper_lane2_low23_n``
   * - ``spare_g39_nor2_1``
     - NOR2x1
     - 282.150, 103.815
     - ``u_hub.u_crossbar.helper_lane2_low0123``
   * - ``spare_g39_nor2_2``
     - NOR2x1
     - 282.474, 103.005
     - ``u_hub.u_crossbar.helper_lane2_full``
   * - ``spare_g42_aoi21_1``
     - AOI21x1
     - 290.304, 113.535
     - ``u_hub.u_crossbar.helper_lane1_low_n``
   * - ``spare_g42_inv_1``
     - INVx1
     - 290.007, 113.535
     - ``u_hub.u_crossbar.helper_lane1_full_n``
   * - ``spare_g42_nand2_1``
     - NAND2x1
     - 290.088, 108.135
     - ``u_hub.u_crossbar.helper_lane1_low01_n``
   * - ``spare_g42_nand2_2``
     - NAND2x1
     - 293.760, 108.405
     - ``u_hub.u_crossbar.helper_lane1_low23_n``
   * - ``spare_g42_nor2_1``
     - NOR2x1
     - 291.060, 108.135
     - ``u_hub.u_crossbar.helper_lane1_low0123``
   * - ``spare_g42_nor2_2``
     - NOR2x1
     - 292.356, 108.135
     - ``u_hub.u_crossbar.helper_lane1_full``

Nets made and cut
-----------------

For each lane the change makes six nets (``u_hub.u_crossbar.helper_laneN_``
``low01_n``, ``low23_n``, ``low0123``, ``low_n``, ``full`` and ``full_n``),
24 in all. It takes eleven inputs of each group off the group's tie net,
adds six loads to each lane's coverage QN nets, and moves four loads of each
lane's bit-5 QN net to ``full_n``:

.. list-table::
   :header-rows: 1

   * - lane
     - group
     - bit-5 QN net
     - pins moved to ``full_n``
   * - 0
     - ``spare_g35``
     - ``_01694_``
     - ``_13508_/C2``, ``_13722_/C2``, ``_13500_/C2``, ``_13763_/C2``
   * - 1
     - ``spare_g42``
     - ``_01622_``
     - ``_13508_/B2``, ``_13722_/B2``, ``_13500_/B2``, ``_13763_/B2``
   * - 2
     - ``spare_g39``
     - ``_01550_``
     - ``_13508_/A1``, ``_13722_/A1``, ``_13501_/A1``, ``_13763_/A1``
   * - 3
     - ``spare_g29``
     - ``_01478_``
     - ``_13509_/A1``, ``_13723_/A1``, ``_13500_/A1``, ``_13764_/A1``

Each QN net keeps its scan load (a scan-hold buffer or the SI pin of the
next register), which the change does not touch.

What the router did
-------------------

The stage (``flow/stages/eco_metal.tcl``, eight threads) reads the base's
database, applies the script inside an incremental global route, destroys
the wires of every touched net and routes in detail. Three trials ran on a
scratch copy of t20 before the change went into the flow:

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - outcome
   * - e5
     - guides of the untouched nets removed before detailed routing
     - stopped 1 min 50 s into iteration 0 with DRT-1231 on
       ``u_hub.u_gather.g_queue[3].u_queue.entry[6][4]_reg/SE``, a net
       the change does not touch
   * - e6
     - every guide kept
     - the same DRT-1231 at the same point
   * - e7
     - every guide kept, and that pin's net (``net1036``, a scan-enable
       branch) rerouted by ``eco_reroute_pin`` in the script
     - 0 markers after iteration 3, 568 s of detailed routing

Removing the guides gave nothing, as in record e3, and was dropped. e7's
settings are the flow's. In e7 and in the flow's run (t22, below) global
routing rerouted the 53 touched nets in 3 s. The detailed router analyzed
pin access for all 67,074 instances (42 s) and passed over the whole die in
each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - wall time in t22
   * - 0
     - 202 (81 shorts, 48 end-of-line keep-outs, 32 rechecks, 18 metal
       spacing, 14 cut spacing, 9 end of line)
     - 4 min 17 s
   * - 1
     - 18
     - 6 min 22 s
   * - 2
     - 19
     - 25 s
   * - 3 (guide tiles)
     - 0
     - 16 s

The markers of iterations 0 to 2 lie on the rerouted nets around the
crossbar (``eco_metal_drc.rpt-1.rpt`` and on), and none is left. Besides the
53 touched nets the router moved five untouched ones, ``_01293_``,
``_04688_``, ``_04692_``, ``net2891`` and ``net1064``, to make room: 58 nets
have new wires, the figure that sign-off's ``frozen`` check also counts
(``nets_rerouted`` 58). The stage lists them in ``eco_metal_rerouted.txt``.

The 195 clock nets with the tree's non-default rule went to the router
without their rule and got their own wires and rule back afterwards. The
router moved none of them, the restored wires are byte-identical to the
base's, and the final DEF holds as many TAPER keywords as the base's
(1,982), where record e4 lost three quarters of them.

t22 is the flow's run: ``make eco-metal-hussar_aar`` in a build folder
whose base ``make base`` had just written and checked. Its stage took
769 s (12 min 49 s, on a machine loaded by two other builds), the final
report 57 s and the GDS about a minute. Its ``6_final.odb`` is
byte-identical to e7's.

Sign-off of the change
----------------------

On e7's database (identical to t22's), ``signoff run --only`` with the
frozen, logic, layout, timing and deck checks passed all 18 that ran::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          ... ran 258 rules
    PASS  lvs          7 of 7 items passed

``frozen`` judged against the base's ``6_final.odb`` with ``base_layers``,
``pins``, ``pin_order``, ``outline``, ``ports`` and ``clock_tree``, each
with 0 changes; ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0 and ``nets_rerouted`` is 58.

``rtl`` was run once on release 1.2's top netlist against the 1.3 RTL
(``-D final=`` the base's folder). It fails on exactly the four registers
that the change is for::

    fail registers: 4 of 2807 registers' next states differ from the RTL:
      u_hub.u_crossbar.in_coverage[11], u_hub.u_crossbar.in_coverage[17],
      u_hub.u_crossbar.in_coverage[23], u_hub.u_crossbar.in_coverage[5]
    SIGNOFF FAIL hussar_aar (not signed off): 0 passed; failed: rtl

Timing of the changed paths
---------------------------

At global route the stage timed every path through a changed net at SS and
FF: the worst setup slack through a new net was 386 ps at SS, the worst
hold slack through a touched QN net 10.6 ps at FF, on a scan path to
``skid_beat[114]_reg/SI``. After extraction ``scripts/eco_paths.tcl`` timed
the 187 endpoints that the 58 rerouted nets reach, one corner a session,
on t22 and on the base (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup, base
     - worst setup, t22
     - worst hold, base
     - worst hold, t22
   * - SS
     - 115.2
     - 115.3
     - 31.1
     - 26.0
   * - TT
     - 244.0
     - 244.1
     - 19.2
     - 19.1
   * - FF
     - 313.1
     - 313.0
     - 13.6
     - 12.1

The largest losses are 31.9 ps of setup at SS (to 802 ps) on
``skid_beat[196]_reg/SI`` and 13.3 ps of hold at SS on
``skid_beat[232]_reg/SI``, both scan paths from a coverage register whose
QN net was rerouted. The four changed registers:

.. list-table::
   :header-rows: 1

   * - register
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``in_coverage[5]``
     - 260.1 to 260.1
     - 612.7 to 613.0
     - 192.8 to 223.3
     - 98.9 to 110.6
   * - ``in_coverage[11]``
     - 263.3 to 263.5
     - 612.0 to 612.3
     - 139.7 to 195.3
     - 67.5 to 93.2
   * - ``in_coverage[17]``
     - 201.9 to 202.2
     - 592.2 to 592.3
     - 136.7 to 167.5
     - 53.8 to 65.7
   * - ``in_coverage[23]``
     - 115.2 to 115.6
     - 541.0 to 541.4
     - 307.0 to 334.4
     - 155.8 to 177.0

Their worst setup paths come from the pick logic, not from the coverage, so
the new term does not reach them. The whole top's slack at sign-off is in
the README and the runs table.

The change's area
-----------------

.. image:: ../pictures/hussar_aar_eco_helper_lanes.png

x 256 to 296 um, y 96 to 114 um of the top, cells only: the four groups'
cells in cyan (groups 29, 35, 39 and 42 from left to right and bottom to
top) and the change's 24 nets in orange, which run down to the partitions'
bit-5 cone cells at x 270 to 286 um.

Not checked
-----------

The trials ran on a machine shared with other builds, so their times
compare only roughly. Why the router needs ``net1036`` rerouted was not
found; it was rerouted as record e3's pins were.
