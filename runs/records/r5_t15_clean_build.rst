Runs r5 and t15: release 1.1 from an empty build folder
=======================================================

Release 1.0 did not rebuild from its own checkout. Its partition run r4 was
r3's floorplan and placement with a clock-tree database from another make
invocation (record r4_t11), and its top run t14 closed on that one database.
A clean build of release 1.0 at commit ``3edb635`` gave a partition that
passed with thin margins, and a top whose first global route on that
partition's views read -65.7 ps of setup and -12.9 ps of hold on 592
endpoints (t14: -19.0 and -1.8 ps on 148), whose hold repair ran, and whose
first repair round of the routing hook then stayed in ``global_route
-end_incremental`` for two hours on one thread, with nothing in its log
because OpenROAD buffers its ``-log`` file. That clean top build was not
repeated here.

Release 1.1 is built from an empty build folder in a clean clone, the
partition as run r5 and the top on r5's views as run t15. The changes below
were judged on r4's views and t14's placement before the release build.
After this record, the routed ECO gained partition targets, and release 1.1
was signed off again on run r7 (r5's routed database with that ECO) and run
t16 (the top on r7's views), which meet flat hold at FF, and released on
runs r8 and t17, built from empty build folders with the partition's clock
stage on one thread (record r6_r7_t16).

Partition r5
------------

Run r5 is the partition built by make from an empty build folder in a clean
clone at the release commit (no commit since ``3edb635`` changes a partition
input). Synthesis gave r4's 18,890 cells, detailed routing ended with no
violation, and sign-off run s22 (``--record``) gave SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - figure
     - r4 (s12)
     - r5 (s22)
   * - setup at SS, TT, FF (ps)
     - +19.1, +155.1, +211.4
     - +13.7, +155.1, +210.9
   * - hold at SS, TT, FF (ps)
     - +16.4, +13.1, +2.4
     - +18.9, +15.1, +1.8
   * - clock-pin slew at TT, port register skew at SS (ps)
     - 39.4, 39.0
     - 38.6, 40.8
   * - utilization, IR drop
     - 53.8%, 0.19%
     - 53.8%, 0.19%
   * - views' median register latency at SS, TT, FF (ps)
     - 345.3, 256.9, 207.2
     - 345.4, 256.9, 207.2

The worst setup path at SS is now ``u_insert_unit.capture_low[1]_reg`` to
``looped_match[3]_reg``, and the worst hold path at FF
``u_insert_unit.write_entries[194]_reg`` to a scan input of
``u_resolve_unit.capture_color[103]_reg``. A clean build of the same inputs
on an earlier machine of this kind, whose build folder did not survive, had
given +4.0 ps of setup at SS and +2.1 ps of hold at FF, with 345.1 ps of
median latency at SS: the routed partition does not repeat from one machine
to another at the same thread count, by some picoseconds of slack. r4's
+19.1 ps came from a clock-tree database that no committed flow builds
(record r4_t11), so r5's figures replace r4's, and the top is built on r5's
views.

The spine junction
------------------

``scripts/junction_density.tcl`` gives the cell area over the free row area
in 10 um bins of the spine over the hub. The five bins under the junction
(x 250 to 300 um, y 104 to 113.9 um) and the hold cells in the window
(x 230 to 330 um, y above 84 um):

.. list-table::
   :header-rows: 1

   * - database
     - bins under the junction
     - hold cells in the window
   * - t13 placement, density 0.60
     - 24, 66, 69, 69, 42%
     - 0
   * - t13 clock tree
     - 42, 93, 93, 92, 72%
     - 3,477
   * - t14 placement, density 0.413
     - 41, 48, 52, 50, 42%
     - 0
   * - t14 clock tree
     - 56, 84, 85, 83, 72%
     - 3,143
   * - j1 clock tree on t14's placement
     - 47, 71, 70, 70, 58%
     - 1,671
   * - t15 placement, density 0.413
     - 41, 48, 51, 50, 42%
     - 0
   * - t15 clock tree
     - 47, 71, 70, 70, 59%
     - 1,691

The junction was filled by hold cells, not by logic. On t14 the clock stage
put 3,143 hold cells into the window, beside 2,845 logic cells and 1,317
flops: a ``BUFx2`` on every one of the 1,317 scan inputs there whose driver
had other loads, whether or not it missed hold, and 1,826 ``BUFx2_R`` hold
buffers, of which 864 on the whole top stood in chains of about three on the
fragment inputs and 1,034 after scan flop outputs. The kit's dont-use list
bars every ``xp67`` cell, and with it the hold cells ``HB1xp67`` to
``HB4xp67``.

Run j1 took t14's placement and changed only the clock stage: the top
isolates only the scan inputs whose hold slack is under the 15 ps margin
(1,568 of 2,791), and repair may use the HB cells. Repair then used 1,570
``HB4xp67_ASAP7_75t_R`` in place of 2,994 ``BUFx2_R``, the window's hold
cells fell from 3,143 to 1,671 and the junction's bins from 83 to 85% to 70
to 71%, with setup at +4.9 ps and hold at +13.8 ps on placement parasitics
(t14: +5.8 and +13.6 ps).

The routing stage
-----------------

Run j1 was routed first with release 1.0's routing stage and hook. The
common repair's incremental route stopped OpenROAD::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (599, 178) usage=65535 limit=3400

so an incremental route after repair had now failed in three ways on this
top: EST-0104 (t14), GRT-0229 (j1) and two hours of maze routing (the clean
build of 1.0). The top now has a routing stage of its own,
``flow/hussar_aar/route.tcl``, which routes globally four times from
scratch and repairs between the routes, with each round limited to 20
minutes by a watchdog shell that ends the stage with a message. The
partition keeps ``flow/stages/5_route.tcl`` with unchanged stage inputs.
Every stage's output now goes through ``tee`` into its log.

.. list-table::
   :header-rows: 1

   * - run (views)
     - first global route, setup / hold (ps)
     - endpoints under the 15 ps hold margin at the first repair
     - last global route, setup / hold (ps)
     - global routing and repair (min)
   * - t13 (r3)
     - -44.9 / -14.3
     - 562
     - stopped in repair
     - over 40
   * - t14 (r4)
     - -19.0 / -1.8
     - 148
     - -7.0 / +15.0
     - 6
   * - clean build of 1.0 (as reported)
     - -65.7 / -12.9
     - 592
     - stopped in a repair round
     - over 120
   * - j2: j1's clock tree, new stage (r4)
     - -14.3 / -12.9
     - 127
     - +7.0 / +4.1 (three routes)
     - 14
   * - j4: j2 with the clock buffers placed (r4)
     - -20.4 / -9.7
     - 229
     - -9.8 / +13.5
     - 11
   * - t15 (r5)
     - -27.5 / -1.0
     - 242
     - -14.4 / +13.2
     - 4

The -9.8 ps of j4's last route is the clock gate enable ``_13913_/ENA``,
which t14's last route also read at -7.0 ps and which met after routing.
t15's last route reads -14.4 ps at the crossbar's ``skid_beat[192]_reg``
and 1.5 ps or less at its other endpoints. An earlier t15 on the earlier
machine's r5 views read -20.0 / +1.4 ps at its first route and -11.8 /
+14.0 ps at its last, and routed with no violation, but its clock buffers
were flipped against their rows and it was built again.

Clock buffers
-------------

Sign-off's worst drop of release 1.0 was at ``clkbuf_branch_0`` and
``clkbuf_branch_4``, two ``BUFx12f`` at the same site in the hub's column
that the clock stage had placed on their parent's site. The clock stage now
locks each of the tree's ``BUFx8`` and ``BUFx12f`` against an M5 VDD and VSS
strap pair, with no other one in its gap between pairs in its own row or the
rows next to it. Run j3 did this before the repair's legalization, where the
tree builder had left some buffers over the partitions: they moved up to 25
um and put port registers 36.8 ps late at the first global route, so j3 was
stopped there. Run j4 does it after legalization, and 591 buffers moved at
most 4.3 um, with setup at +4.2 ps and hold at +12.9 ps after the moves
(+4.9 and +13.8 before them) and the registers' latency at 273 to 666 ps at
SS (t14: 281 to 669 ps). In t15 the stage placed 592 buffers beside 229
strap pairs, each moved at most 4.3 um, and checks that no cell lies flipped
against its row. Sign-off read t15's port registers within 36.5, 42.9 and
44.2 ps of their mean at SS, TT and FF (t14: 23.4, 30.3 and 36.1 ps) and its
clock-pin slew at 44.8 ps (t14: 44.5 ps): within the limits, but the skew is
8 to 13 ps above release 1.0's.

The power grid
--------------

The grid was judged with sign-off's own IR check (``signoff run
signoff/hussar_aar.toml --only ir``) on run t14's routed database, with the
grid rebuilt by ``scripts/ir_grid_variant.tcl`` and the feed points written
again by ``scripts/bump_sources.tcl`` from each copy, so only the grid and the
feeds differ. Sign-off reads the workload's 148.1 mW.

.. list-table::
   :header-rows: 1

   * - grid and feeds
     - M8 and M9 share
     - VDD worst / partitions (mV)
     - VSS worst / partitions (mV)
   * - g0: release 1.0, three feed points on each strap under a pad
     - 67%
     - 8.57 / 7.32
     - 6.61 / 6.48
   * - g1: release 1.0's grid, feeds 2 um apart over each pad
     - 67%
     - 8.14 / 6.63
     - 6.17 / 5.38
   * - g2: 2.0 um straps at 6.25 um in step with the pads, VDD south on M8,
       hub column straps, g1's feeds
     - 64%
     - 5.85 / 5.20
     - 7.15 / 7.15
   * - g3: g2 with VSS south on M8
     - 64%
     - 6.63 / 6.63
     - 5.57 / 5.57
   * - g4: g3 at a 6.67 um pitch, which alternates the sides between the
       bump rows
     - 60%
     - 7.06 / 7.06
     - 7.24 / 7.24

The worst points of g0 to g2 other than the partitions' pins are the stacked
branch buffers at (268.3, 17.8) um, which t15 no longer has. Sign-off feeds
each point over a 2 um square, so g0's three points on each strap under a
16 um pad left most of the pad unfed; g1's points 2 um apart cover each
strap's whole run under the pad. The straps' spacing rule (1.0 um for straps
1.0 um wide and more) caps each layer at about two thirds for the two nets,
so the drop at the partitions' pins is set by how much of M8 and M9 each net
holds. Straps in step with the pads put each pad over three straps of its
net, but whichever net stands to the south of the bump rows on M8 gained
1.4 mV at the partitions' pins and the other lost as much, for reasons not
found. g3 is kept: its worse rail equals g1's, and its pads are fed evenly.

Share of each layer taken by the grid, over the core and the hub's column
(``scripts/grid_share.tcl``, floorplans of t14 and of g3):

.. list-table::
   :header-rows: 1

   * - layer
     - t14 core / column
     - t15 core / column
   * - M5
     - 2.3 / 7.8%
     - 2.6 / 13.3%
   * - M6
     - 5.7 / 21.3%
     - 5.7 / 21.3%
   * - M7
     - 7.5 / 9.7%
     - 7.5 / 17.9%
   * - M8
     - 67.0 / 67.0%
     - 61.7 / 61.7%
   * - M9
     - 66.8 / 65.0%
     - 63.6 / 64.5%

The drop maps of ``scripts/maps.tcl`` judge a grid on a placed database at
the power virus (211.1 mW), with each bump feeding its whole 16 um pad. On
t14's placement with t14's grid and with g3 (the same placement, run j5):

.. list-table::
   :header-rows: 1

   * - placement maps
     - VDD partitions / worst logic bin (mV)
     - VSS partitions / worst logic bin (mV)
   * - t14 grid
     - 8.55 / 5.62 at (275, 35)
     - 7.14 / 5.51 at (120, 45)
   * - g3
     - 9.06 / 5.10 at (275, 35)
     - 7.45 / 5.81 at (435, 45)

With every pad fed over its footprint, the straps' alignment gains nothing
and g3's smaller share of M8 and M9 costs 4 to 6% at the partitions' pins.
The hub column's straps take 9% off its worst VDD bin, and the worst VSS
bins lie in the 10 um gaps between P0 and P1 and between P2 and P3, under
the mesh's own drop. Sign-off's feed points gained 10 to 17% over g0 by
covering the pads; the rest of what separates the two analyses is sign-off's
lower workload power.

Top t15
-------

Run t15 is the top built by make on r5's views from an empty build folder in
the same clean clone, with grid g3, the clock stage above and the top's own
routing stage. Its stages took 6 s (synthesis), 1 min (floorplan), 4 min
(placement), 3.3 min (clock tree), 36 min (routing, of which 3.7 min were the
four global routes and repairs; t14's routing stage took 60 minutes) and
under 3 minutes for the ECO, final database and GDS, on the thread counts of
the Makefile. Detailed routing went from 5,758 violations to 822, 532, 18, 2,
2 and 0. The global route kept in the final database has no overflow on any
layer, and 53 GCells clear of macros and blocks at or over capacity, the
fullest over the spine at x 116 to 125 um, y 98 to 104 um, where the
channel between ``u_partition_0`` and ``u_partition_1`` meets the spine; the densest 5 um placement bins, 95
to 98%, lie in the spine's top row over the hub (``make maps-hussar_aar
MAP_STAGE=6_final``, maps in ``runs/pictures/maps/hussar_aar_t15_final_*``).

Sign-off run s23 on t15 failed one item: setup at SS read -4.5 ps from
``frag_data[415]`` to ``u_hub.u_crossbar.skid_beat[247]_reg``, on two
endpoints, where the ECO stage's own timing had read +0.5 ps after its swaps.
The path runs through three ``HB4xp67`` hold cells that the repair put on the
fragment input, and sign-off's extraction reads it about 5 ps slower than
OpenRCX does. The routed ECO now takes a setup target for each level, and
for the top hold targets at each corner (commits ``d5ab109`` and
``dab14f9``); the partition's targets stay at zero, and its ECO output was
shown byte-identical under the new script. Each setting was judged by
sign-off on t15's routed database:

.. list-table::
   :header-rows: 1

   * - top's ECO targets (setup; hold at SS, FF)
     - swaps
     - ECO stage's setup / hold (ps)
     - sign-off setup at SS; hold at SS, FF (ps)
   * - 0; none (s23)
     - 108
     - +0.5 / +2.5
     - -4.5; +3.1, +2.5
   * - +10; none (s24)
     - 128
     - +10.0 / +2.5
     - +5.0; +3.1, +2.5
   * - +16; +20, +6 (scratch, ``--only slack``)
     - 272
     - +16.0 / +4.4
     - +10.8; +25.3, +5.2
   * - +20; +20, +6 (s25, kept)
     - 323
     - +20.1 / +4.4
     - +14.9; +25.3, +5.2

The kept ECO swapped 185 cells to RVT for hold and 138 to LVT for setup on
the routed database, with no new cell and no rerouting. Sign-off run s25
(``--record``) then gave SIGNOFF PASS in ``func``, ``shift`` and
``capture``.

Release 1.0 against 1.1
-----------------------

Release 1.0 is run t14 with sign-off s14 on r4's views; release 1.1 is run
t15 with sign-off s25 on r5's views. Sign-off's drop is at the workload
(148.1 and 147.7 mW); the bins are from ``make maps-hussar_aar
MAP_STAGE=6_final`` at the power virus (214.7 and 213.8 mW).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (t14, s14)
     - 1.1 (t15, s25)
     - release 1.1 target
   * - worst drop by sign-off, VDD
     - 8.57 mV (1.22%), ``clkbuf_branch_0``
     - 6.63 mV (0.95%), ``u_partition_3`` pins
     - 0.85%, missed
   * - worst drop by sign-off, VSS
     - 6.61 mV (0.94%), ``clkbuf_branch_8``
     - 5.57 mV (0.80%), ``u_partition_0`` pins
     - 0.85%, met
   * - partitions' pins by sign-off, VDD / VSS
     - 7.32 / 6.48 mV
     - 6.08 to 6.63 / 5.05 to 5.57 mV
     -
   * - worst 5 um logic bin at the power virus, VDD
     - 6.84 mV, the hub's south end
     - 6.27 mV at (280, 0) um, the hub's south end
     - 5.0 mV, missed
   * - worst 5 um logic bin at the power virus, VSS
     - not recorded
     - 5.85 mV at (435, 45) um, between P2 and P3
     - 5.0 mV, missed
   * - partitions' pins at the power virus, VDD / VSS
     - 8.00 to 8.58 / up to 7.17 mV
     - 8.38 to 9.07 / 6.81 to 7.47 mV
     -
   * - clock buffers among the ten worst instances
     - half of each rail's ten
     - ``clkbuf_branch_0``, ``_8``, ``_4`` on VDD;
       ``clkbuf_1_1_0_clk_regs``, ``clkbuf_macro_0`` on VSS
     - none, missed
   * - junction bins after the clock stage
     - 56, 84, 85, 83, 72%
     - 47, 71, 70, 70, 59%
     -
   * - hold endpoints at the first repair, first global route setup / hold
     - 148, -19.0 / -1.8 ps
     - 242, -27.5 / -1.0 ps
     -
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup at SS; hold at SS, FF (sign-off)
     - +10.8; +17.5, +2.7 ps
     - +14.9; +25.3, +5.2 ps
     - +10.8; +17.5, +2.7, met
   * - flat setup at SS; hold at SS, FF
     - +11.0; +17.5, +3.1 ps
     - +13.7; +22.9, +2.9 ps
     - +11.0; hold at FF +3.1, missed
   * - port register skew at SS, TT, FF
     - 23.4, 30.3, 36.1 ps
     - 36.5, 42.9, 44.2 ps
     - 50 ps, met
   * - clock-pin slew at TT
     - 44.5 ps
     - 44.8 ps
     - 60 ps, met
   * - router violations; DRC, LVS
     - 0; pass, clean
     - 0; pass, clean
     - met
   * - routing stage
     - 60 min
     - 36 min
     -

Part of sign-off's lower drop comes from the feed points alone: release
1.0's grid with the new feeds read 8.14 and 6.17 mV (g1). At the power virus,
with every pad fed over its footprint in both analyses, g3 reads 0.5 mV
more than t14's grid at the partitions' VDD pins, as on t14's placement
(run j5).

The flat hold at FF, +2.9 ps, is inside ``u_partition_0`` on r5's worst hold
path (+1.8 ps in the partition's own sign-off); the partition was taken as
built, as release 1.1 asks. After the release runs, a partition hold target
of +6 ps at FF was tried in a scratch copy of the release build: the ECO
swapped 15 cells to RVT, and the partition's flow timing went from +1.8 to
+3.7 ps of hold at FF and from +13.7 to +11.8 ps of setup at SS. Its LEF and
its SS and FF views came out byte-identical, but its TT view did not, and
every top stage reads all three views, so the top would have been rebuilt
from synthesis; it was not built into release 1.1, and sign-off did not
judge it. Port register
skew grew by 8 to 13 ps against release 1.0 and stays within the 50 ps limit.

Missed targets and their attempts
---------------------------------

The top's VDD drop (0.95% against 0.85%). Attempts: g1, feed points over each
pad's whole footprint (8.14 mV); g2 and g3, M8 and M9 straps in step with
the pads with hub column straps (5.85 mV with VDD south on M8, but VSS then
7.15 mV; g3 balances the rails at 6.63 and 5.57 mV); g4, a 6.67 um pitch that
alternates the straps' sides between bump rows (7.06 mV). What limits it:
the partitions' pins carry the worst drop of both rails, and they are fed
through M8 and M9, whose spacing rule leaves the two nets together about two
thirds of each layer; a net can gain only what the other gives up.

The 5 um bins (6.27 mV VDD, 5.85 mV VSS against 5.0 mV). Attempts: hub
column M5 and M7 straps (g2, g3: 9% off the column's worst VDD bin at
placement), the straps in step with the pads (g3), and g4. What limits it:
the hub column's south end lies under a VSS bump, 50 um from the nearest VDD
bumps, so its VDD arrives through M8 across the tile buffers and down the
column (record i2: halving the M5 and M6 pitch took 16% off it); the VSS
bins lie in the channels between partitions, under VDD bumps.

Flat hold at FF (+2.9 ps against +3.1 ps). One attempt, the partition ECO
hold target above, which was not built into the release. What limits it:
the path is r5's own worst hold path, and the partition is taken as its
clean build made it.

Clock buffers among the ten worst instances. Attempts: buffers placed beside
strap pairs before the repair's legalization (j3, stopped at port register
timing), after it (j4 and t15, which moved ``clkbuf_branch_0`` from 8.57 to
4.76 mV), and the hub column's extra straps under them (g2, g3). What limits
it: the logic cells beside each buffer read within 0.1 mV of it
(``_12879_`` 4.74 mV beside ``clkbuf_branch_0`` 4.76 mV), so the drop is the
region's, not the buffers' own current; with the four partitions (and on
VSS the two tile buffers) first in each rail's list, any cell of the hottest region
stands in the ten, and the branch buffers stand there because the tree
builder places them in the hub column's south end.

Release
-------

The release runs were made in the release clone at commit ``36167b2``, with
the locked limits beside it: ``signoff run --release`` gave SIGNOFF PASS at
the partition (s26) and, run after it, at the top (s28). Run s27, the top's
release run started alongside s26, failed ``levels`` and ``record``, since
s26 had emptied the partition's sign-off folder that the top's run reads.
``make handoff`` then wrote both hand-off folders from s26 and s28, and
``.ci/run`` passed on a clean clone at ``36167b2`` (``runs/excerpts/release.txt``).
