Runs e5 to e8, t22 and t23: helper lanes by a metal-only change of the top
=========================================================================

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
near its coverage registers: two NAND2 (``q0 q1`` and ``q2 q3``), a NOR2
of both, the AOI21 as a NAND2 with ``q4`` (its B input stays on the tie
net), a NOR2 with ``q5`` and an inverter. The script is
``eco/hussar_aar/helper_lanes.tcl``; it checks each of the 16 moved pins
against the net that it expects before it moves it.

Spares used
-----------

24 spares of four groups, 34, 45, 39 and 29 for lanes 0 to 3 (``make
spares-hussar_aar`` marks them used in ``runs/spares/hussar_aar.tsv``).
Locations are the cells' centres in um.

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
   * - ``spare_g34_aoi21_1``
     - AOI21x1
     - 272.106, 85.185
     - ``u_hub.u_crossbar.helper_lane0_low_n``
   * - ``spare_g34_inv_1``
     - INVx1
     - 271.539, 84.915
     - ``u_hub.u_crossbar.helper_lane0_full_n``
   * - ``spare_g34_nand2_1``
     - NAND2x1
     - 271.890, 84.645
     - ``u_hub.u_crossbar.helper_lane0_low01_n``
   * - ``spare_g34_nand2_2``
     - NAND2x1
     - 271.728, 85.455
     - ``u_hub.u_crossbar.helper_lane0_low23_n``
   * - ``spare_g34_nor2_1``
     - NOR2x1
     - 271.782, 85.725
     - ``u_hub.u_crossbar.helper_lane0_low0123``
   * - ``spare_g34_nor2_2``
     - NOR2x1
     - 272.214, 84.645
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
   * - ``spare_g45_aoi21_1``
     - AOI21x1
     - 304.128, 104.625
     - ``u_hub.u_crossbar.helper_lane1_low_n``
   * - ``spare_g45_inv_1``
     - INVx1
     - 303.399, 104.085
     - ``u_hub.u_crossbar.helper_lane1_full_n``
   * - ``spare_g45_nand2_1``
     - NAND2x1
     - 304.074, 104.355
     - ``u_hub.u_crossbar.helper_lane1_low01_n``
   * - ``spare_g45_nand2_2``
     - NAND2x1
     - 303.750, 104.895
     - ``u_hub.u_crossbar.helper_lane1_low23_n``
   * - ``spare_g45_nor2_1``
     - NOR2x1
     - 303.858, 105.165
     - ``u_hub.u_crossbar.helper_lane1_low0123``
   * - ``spare_g45_nor2_2``
     - NOR2x1
     - 304.074, 104.085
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
     - ``spare_g34``
     - ``_01694_``
     - ``_13508_/C2``, ``_13722_/C2``, ``_13500_/C2``, ``_13763_/C2``
   * - 1
     - ``spare_g45``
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
the wires of every touched net and routes in detail. Four trials ran on a
scratch copy of t20 before the change went into the flow:

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - outcome
   * - e5
     - groups 35, 42, 39 and 29; guides of the untouched nets removed before
       detailed routing
     - stopped 1 min 50 s into iteration 0 with DRT-1231 on
       ``u_hub.u_gather.g_queue[3].u_queue.entry[6][4]_reg/SE``, a net
       the change does not touch
   * - e6
     - every guide kept
     - the same DRT-1231 at the same point
   * - e7
     - every guide kept, and that pin's net (``net1036``, a scan-enable
       branch) rerouted by ``eco_reroute_pin`` in the script
     - 0 markers after iteration 3, 568 s of detailed routing, 58 nets
       with new wires
   * - e8
     - as e7, with groups 34 and 45 for lanes 0 and 1
     - 0 markers after iteration 3, 646 s of detailed routing, 54 nets
       with new wires

Removing the guides gave nothing, as in record e3, and was dropped. Global
routing rerouted the 53 touched nets (24 new, 4 tie nets, 24 coverage QN
nets and ``net1036``) in 3 s. The detailed router analyzed pin access for
all 67,074 instances (42 s) and passed over the whole die in each
iteration, in e8:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - wall time
   * - 0
     - 165 (77 shorts, 45 end-of-line keep-outs, 15 metal spacing, 12
       rechecks, 8 end of line, 8 cut spacing)
     - 4 min 45 s
   * - 1
     - 5
     - 4 min 35 s
   * - 2
     - 11
     - 11 s
   * - 3 (guide tiles)
     - 0
     - 3 s

The markers of iterations 0 to 2 lie on the rerouted nets around the
crossbar (``eco_metal_drc.rpt-1.rpt`` and on), and none is left. Besides the
53 touched nets the router moved ``net2891`` to make room, so 54 nets have
new wires, the figure that sign-off's ``frozen`` check also counts
(``nets_rerouted``). The stage lists them in ``eco_metal_rerouted.txt``. In
e7 it had moved five untouched nets.

The 195 clock nets with the tree's non-default rule went to the router
without their rule and got their own wires and rule back afterwards. The
router moved none of them, the restored wires are byte-identical to the
base's (every opcode and operand of the 195 nets compared), and the final
DEF holds as many TAPER keywords as the base's (1,982), where record e4
lost three quarters of them.

Why groups 34 and 45
--------------------

t22 is e7's change made by the flow, ``make eco-metal-hussar_aar`` in a
build folder whose base ``make base`` had just written and checked. Its
stage took 769 s (12 min 49 s, on a machine loaded by two other builds),
and its ``6_final.odb`` is byte-identical to e7's. Its sign-off (s44,
``--record``) passed, but setup at SS read +6.260 ps against release 1.2's
+6.285 ps, and flat timing +6.2 ps against +6.3 ps. Groups 35 and 42 stand
in the top rows, under the trunk of the net ``clk`` from the clock port to
the four partitions' trunks (y 110 to 111 um), and their new wires added
0.22 fF to that net (10.650 to 10.875 fF)::

    spare_g35_tie_low                      0.00000 -> 0.00015 pF
    u_hub.u_crossbar.helper_lane1_full     0.00000 -> 0.00014 pF
    u_hub.u_crossbar.helper_lane1_low_n    0.00000 -> 0.00012 pF

The clock root came 0.4 ps later, and sign-off's port budgets, which count
from the register nearest the mean clock arrival, moved their reference from
``u_ring.u_core_port.cfg_clear_color[13]_reg`` to
``cfg_tolerance[4]_reg``. Groups 34 (272.2, 85.2 um) and 45 (304.2,
104.6 um) lie south of the trunk. With them (e8) the net ``clk`` keeps its
10.650 fF exactly, sign-off read +6.311 ps of setup at SS and +7.702 ps of
hold at FF (s46, ``--only frozen,equiv,slack,clocks``), and flat timing
+6.3 ps. The script's lanes 0 and 1 were moved to these groups.

t23 is the release's top: e8's change made by the flow in the release's
clean clone at ``fbfa6c1``, byte-identical to e8. Its stage took 661 s
(detailed routing 624 s), the final report 33 s and the GDS about a minute.
After a ``make -B`` there had deleted its database, make wrote it again in
677 s, byte-identical.

Sign-off of the change
----------------------

e7's database passed every frozen, logic, layout, timing and deck check
that ran on it (s41, 18 checks). The release's top t23 passed the whole
sign-off (s48, ``--record``, SIGNOFF PASS, 30 checks passed)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed

``frozen`` judged against the base's ``6_final.odb`` with ``base_layers``,
``pins``, ``pin_order``, ``outline``, ``ports`` and ``clock_tree``, each
with 0 changes; ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` are 0 and ``nets_rerouted`` is 54. ``equiv`` and gate
simulation compared t23 with the synthesis of the 1.3 RTL, which make
writes on its own (``files.synth``).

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
FF. In t23 the worst setup slack through a new net was 396.2 ps at SS, and
the worst hold slack through a touched net 13.8 ps at FF, on a scan path
from a coverage register to ``skid_beat[7]_reg/SI``. After extraction
``scripts/eco_paths.tcl`` timed the 141 endpoints that t23's 54 rerouted
nets reach, one corner a session, on t23 and on the base (ps):

.. list-table::
   :header-rows: 1

   * - corner
     - worst setup, base
     - worst setup, t23
     - worst hold, base
     - worst hold, t23
   * - SS
     - 115.2
     - 115.3
     - 31.1
     - 34.7
   * - TT
     - 389.6
     - 389.8
     - 19.2
     - 23.6
   * - FF
     - 541.0
     - 541.3
     - 13.6
     - 14.2

The largest losses are 40.9 ps of setup at SS (to 676.2 ps) on
``skid_beat[103]_reg/SI`` and 8.8 ps of hold at SS (to 59.0 ps) on
``main_beat[230]_reg/SI``, both scan paths from a coverage register whose
QN net was rerouted. The four changed registers:

.. list-table::
   :header-rows: 1

   * - register
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - ``in_coverage[5]``
     - 260.1 to 259.8
     - 612.7 to 612.8
     - 192.8 to 223.8
     - 98.9 to 110.8
   * - ``in_coverage[11]``
     - 263.3 to 263.0
     - 612.0 to 612.0
     - 139.7 to 195.9
     - 67.5 to 93.5
   * - ``in_coverage[17]``
     - 201.9 to 202.0
     - 592.2 to 592.2
     - 136.7 to 168.0
     - 53.8 to 65.9
   * - ``in_coverage[23]``
     - 115.2 to 115.3
     - 541.0 to 541.3
     - 307.0 to 334.5
     - 155.8 to 177.2

Their worst setup paths come from the pick logic, not from the coverage, so
the new term does not reach them. At TT the four registers read 485.8,
487.1, 454.6 and 389.8 ps of setup and 154.9, 134.4, 106.0 and 237.9 ps of
hold. The whole top's slack at sign-off is in the README and the runs
table.

The change's area
-----------------

.. image:: ../pictures/hussar_aar_eco_helper_lanes.png

x 256 to 310 um, y 80 to 114 um of t23, cells only: the spare cells in cyan
and the change's 24 nets in orange. The used groups are 29 (left), 39
(middle), 45 (right) and 34 (bottom, beside the channel between the tile
buffers); the nets meet at the partitions' bit-5 cone cells at x 270 to
286 um, y about 100 um. The trunk of ``clk`` runs along the top rows, above
them.

Checks seen to fail
-------------------

The stage's marker check was run once with the router stopped after
iteration 0 (trial e9, a scratch copy of the settings with
``eco_metal_end_iteration`` 0, e8's change). It wrote no database::

    eco_metal: detailed routing took 280 s and left 165 markers, 77 of them shorts (301 s)
    eco_metal: FAIL the router left 165 markers (77 shorts) in .../eco_metal_drc.rpt, so nothing is written

The spare check's new rule was run once on a copy of t23 whose
``spare_g39_inv_1`` output had been taken off its net::

    spare_cells: FAIL 1 spare pins are open or half wired
    spare_cells:   spare_g39_inv_1/A on u_hub.u_crossbar.helper_lane2_full, but spare_g39_inv_1 drives nothing

The base check's failure is in record r12_t21.

Not checked
-----------

The trials ran on a machine shared with other builds, so their times
compare only roughly. Why the router needs ``net1036`` rerouted was not
found; it was rerouted as record e3's pins were.
