Views v2: view-based and flat timing of the partition boundary
==============================================================

The top reads its four partitions through the Liberty views of the abstract
stage, and sign-off times the top that way. The project's flat timing reads
both final netlists with their SPEFs instead. On the t9 database with the
mended views, the two disagree on the paths that cross a partition edge:

.. list-table::
   :header-rows: 1

   * - worst boundary path
     - sign-off s7, views (ps)
     - flat timing (ps)
   * - setup at SS, ``u_hub.u_control.cfg_clear_color[14]_reg`` into ``u_partition_3``
     - -38.7
     - -88.6
   * - hold at SS, ``u_partition_1`` ``px_color[1]`` into ``landing_color[1]_reg``
     - -71.1
     - -86.6
   * - hold at FF, same path
     - -54.7
     - -62.4

Both analyses miss on these paths, and they miss for two separate reasons.
The top's tree clocks every partition early, which both analyses see, and
the views are optimistic at the boundary, which flat timing alone shows.
``scripts/boundary_compare.sh BUILD CORNER MODE`` measures both on any build
and is described at the end of this record.

Partitions clocked early
------------------------

The clock-tree stage of the top builds trunks of equal depth to the four
partition clock pins and then delays the top's tree until the median
partition matches the top's median register latency at SS. It takes a
partition's register latency as its pin arrival plus the view's
``max_clock_tree_path``. That figure is the latest register of the
partition (377.5 ps at SS), not its median (338.8 ps). The trunks also
arrive 55 ps apart after routing, since the stages are equal in number but
the wires are not, and the loop balances only the median partition. Flat
timing of t9, median register latency in ps:

.. list-table::
   :header-rows: 1

   * - level
     - clk pin, SS
     - registers, SS
     - early, SS
     - clk pin, FF
     - registers, FF
     - early, FF
   * - top
     -
     - 601.6
     -
     -
     - 355.5
     -
   * - ``u_partition_0``
     - 230.6
     - 575.3
     - 26.3
     - 139.0
     - 345.3
     - 10.2
   * - ``u_partition_1``
     - 217.4
     - 560.8
     - 40.8
     - 126.9
     - 332.5
     - 23.0
   * - ``u_partition_2``
     - 175.9
     - 519.0
     - 82.6
     - 95.8
     - 301.2
     - 54.3
   * - ``u_partition_3``
     - 204.0
     - 548.4
     - 53.2
     - 117.1
     - 323.4
     - 32.1

The partition timed alone from an ideal clock gives a median of 338.8 ps at
SS (203.8 ps at FF), while its view's tree spans 256.4 to 377.5 ps (150.0 to
231.3 ps). The top's target was therefore 38.7 ps late at SS before the trunk
spread. An early partition loses setup on hub-to-partition paths and hold on
partition-to-hub paths, which are the two misses above.

Views optimistic at the boundary
--------------------------------

Three properties of ``write_timing_model`` in this OpenROAD make the views
optimistic:

* It leaves out every derate, port delay and port load of the session.
  Views written with and without the 5% OCV derates are identical, and a
  partition session with the derates removed, the driving cell kept and the
  port loads at zero reproduces the check arcs of all 28 ports compared at
  SS and 16 at FF to within 0.001 ps. The top's
  ``-cell_delay`` derate does not reach check arcs, so the partition's
  internal data and clock on a boundary path carry no OCV at all.
* Setup and hold arcs are scalars, computed for the edge of the
  ``BUFx4`` driving cell. The hub drives the partition pins through long
  spine wires with 130 to 150 ps edges at SS, which the top cannot feed into
  a scalar arc.
* Each output has one clock-to-output table, from the late path. The top
  derates it by 0.95 for hold, but the early path inside the partition is
  some 20 ps faster than the late one at SS.

The worst setup path splits as follows. The view's arc for
``cfg_clear_color[14]`` is -186.9 ps, and the partition timed as flat timing
sees it gives -138.9 ps:

.. list-table::
   :header-rows: 1

   * - effect
     - change of the arc (ps)
   * - 143.8 ps input edge for the ``BUFx4`` edge
     - +31.5
   * - 5% late derate on the partition's data path
     - +6.7
   * - 5% early derate on the partition's clock path
     - +15.7
   * - 25.5 ps edge at the clock pin for an ideal one
     - -5.8

The extracted parasitics are not a cause. The SPEFs that sign-off extracts
afresh differ from ``6_final.spef`` of both levels in their date line alone.

Over the 20 worst flat endpoints of each check and direction, with the
shares of flat less view-based slack (ps):

.. list-table::
   :header-rows: 1

   * - check, corner, direction
     - view-based
     - flat
     - difference
     - launch
     - data
     - capture
   * - setup SS, hub to partition
     - -38.7 to +55.5
     - -88.6 to +4.7
     - -59.8 to -34.5
     - 0
     - -48.0 to -22.4
     - -12.1 to -11.7
   * - setup SS, partition to hub registers
     - +184.2 to +310.1
     - +177.8 to +303.7
     - -6.9 to -6.3
     - -16.6 to -7.4
     - +1.1 to +9.7
     - 0
   * - hold SS, hub to partition registers
     - +159.5 to +167.8
     - +137.5 to +149.2
     - -22.0 to -18.6
     - 0
     - +1.4 to +12.6
     - -21.1 to -21.0
   * - hold SS, partition to hub
     - -71.1 to -51.8
     - -86.6 to -66.9
     - -16.0 to -15.1
     - -10.2 to -9.4
     - -5.9 to -5.0
     - 0
   * - hold FF, hub to partition registers
     - +73.9 to +77.0
     - +63.8 to +67.1
     - -11.4 to -8.0
     - 0
     - +0.5 to +6.3
     - -14.6 to -11.9
   * - hold FF, partition to hub
     - -54.7 to -44.9
     - -62.4 to -52.5
     - -7.9 to -7.3
     - -5.5 to -4.8
     - -2.5 to -2.1
     - 0

The top rows of the SS table::

    check  direction          endpoint or partition pin            view     flat     diff     launch   data     capture  check
    setup  hub to partition   u_partition_3/cfg_clear_color[14]    -38.7    -88.6    -49.9    0.0      -38.2    -11.7    0.0
    setup  hub to partition   u_partition_3/cfg_clear_color[12]    -20.1    -71.6    -51.5    0.0      -39.8    -11.7    0.0
    hold   partition to hub   ...landing_color[1]_reg/D            -71.1    -86.6    -15.4    -10.1    -5.3     0.0      0.0
    hold   partition to hub   ...landing_color[2]_reg/D            -70.3    -85.7    -15.4    -10.1    -5.3     0.0      0.0

Rows that start or end at a top port (``scan_in``, ``scan_out``) are left
out of the table above. Their port budgets count from the mean clock arrival
of all registers, and in flat timing that mean includes the partitions'
14,432 registers, so those rows move by 26 to 46 ps for a reason that has
nothing to do with the views. The figures of ``make flat-timing`` on top
ports carry the same shift.

Fix
---

The tree is fixed in the top's clock-tree stage. The abstract stage writes
the partition's median register latency from its clock pin, one file a
corner, with ``median_register_arrival`` of ``flow/lib/clock.tcl`` in the
same session as the view. The top's stage uses that figure in place of
``max_clock_tree_path``, and balances each partition on its own: the top's
tree is delayed only until it reaches the latest partition, and a buffer
goes ahead of each partition pin that is still more than 12 ps early. With
t9's arrivals that moves the hub's registers about 32 ps earlier and
``u_partition_2`` about 48 ps later at SS. This is an estimate from the
latencies above, not a run.

The views cannot carry the boundary's OCV, input edges or early
clock-to-output, so the top's repair gets a margin at the partition edge in
its flow SDC alone. The measured gaps give a setup uncertainty of 90 ps and a
hold uncertainty of 30 ps on the partitions' ``clk`` pins, and a hold
uncertainty of 24 ps on the clock pins of the hub registers that partition
outputs reach. A pin uncertainty replaces the clock's, so these are totals.
The sign-off SDCs keep 30 and 8 ps. Flat timing stays the judge of the
boundary.

What was run
------------

``scripts/boundary_compare.sh`` ran on the t9 build in ``func`` at SS and FF
and in ``shift`` at SS, with sta on two threads. It stops on a missing input
before any timing, for example::

    boundary_compare: inputs func ss: FAIL cannot read .../aar_partition/aar_partition_ss.lib

The split of the worst arc comes from a partition session of its own. The
fix was not applied and the top was not rebuilt, so the figures after the
fix are estimates. TT, the ``capture`` mode and endpoints beyond the 20
worst of each check were not compared. On long output nets such as
``bist_fail`` the split of the output arc between clock and data is
approximate: the arc's ratio to the partition timed alone is 1.007 to 1.044
there against 1.05 elsewhere, because the top's delay calculation sees the
wire's resistance and the partition session a lumped load.

Comparison script
-----------------

``scripts/boundary_compare.sh BUILD CORNER MODE`` runs
``scripts/boundary_compare.tcl`` in five sta sessions, each with one corner.
The first checks that every input can be read. Flat timing then picks the 20
worst endpoints of each check and direction (``COUNT`` changes the number).
The top is timed with its partition views through the same pins, and the
partition is timed alone as its views are written, which splits each view
arc into the partition's clock and data. The last step joins the three into
``boundary_compare.txt`` in ``build/hussar_aar/boundary_<mode>_<corner>/``
(or ``OUT_DIR``). A view arc that differs by over 1 ps from the partition
timed alone is flagged, since the view then does not match its netlist and
SPEF. The script fails on a missing file, on a path whose parts do not give
its slack again and on a partition pin that it cannot name.

Run t10
-------

The fix of the first cause went into the flow: the partition's abstract
stage writes its median register latency at each corner (345.0 ps at SS,
256.6 ps at TT and 206.9 ps at FF on run r3), and the top's clock stage
balances each trunk on its own to the top's median. The second cause was
not fixed in the model. The flow SDC gives the partitions' clock pins 90 ps
of setup and 30 ps of hold uncertainty and the hub registers that partition
outputs reach 24 ps of hold, so that repair covers the gap, and flat timing
is the judge.

At the clock stage of t10 the four partitions came within 8 ps of the top's
median at SS (591.9, 586.3, 584.5 and 583.6 ps against 584.4 ps, with
placement parasitics and the views of the partition's global-routed
database). Routed and flat, the partitions' registers sit at 610.9, 604.5,
575.2 and 569.9 ps at SS, so the routed trunks spread 41 ps again, the two
western ones late. The views of the routed partition put its median 8 ps
earlier than those of the global-routed one that the top was balanced to.

Boundary paths of t10, from ``scripts/boundary_compare.sh build ss func``
and ``build ff func``:

.. list-table::
   :header-rows: 1

   * - check
     - direction
     - worst view-based (ps)
     - worst flat (ps)
     - flat less view on the 20 worst
   * - setup, SS
     - hub to partition
     - +60.3
     - +86.8
     - +18 to +77
   * - setup, SS
     - partition to hub
     - +97.1
     - +115.8
     - +17 to +23
   * - hold, SS
     - hub to partition
     - +100.4
     - +35.4
     - -65 to -87
   * - hold, SS
     - partition to hub
     - +70.9
     - +36.6
     - -34 to -36
   * - hold, FF
     - hub to partition
     - +27.8
     - +3.6
     - about -24
   * - hold, FF
     - partition to hub
     - +36.4
     - +17.3
     - about -19

Every boundary path meets in flat timing, the judge, but the views and flat
timing do not agree within 10 ps. In setup the views are now pessimistic,
in hold optimistic, and the script flags 40 check arcs that differ by more
than 1 ps from the partition timed alone. The remaining work is in the
model: views written with the partition's own derates and a realistic input
edge, or a separate early clock-to-output table.

Views written with the partition's derates and edges
----------------------------------------------------

The views now carry what flat timing sees at the boundary. The abstract stage
(``flow/stages/abstract.tcl``) makes four changes after
``write_timing_model``, in the same one-corner session:

* The port loads of ``ports.sdc`` are set to zero before the view is
  written. ``write_timing_model`` had added the 10 fF of each port to the
  pin's capacitance (10.58 fF for 0.58 fF), to the load of every
  clock-to-output table (15.4 ps on ``px_color[1]`` at SS) and, through the
  driving cell, about 20 ps into every check arc. This was a fourth cause,
  found while reproducing the figures above, and the reason why the script
  flagged 40 check arcs.
* Every setup and hold arc is timed again with the 5% derates on, from an
  ideal source, and written as a table over the clock pin's edge (5, 25 and
  60 ps) and the data pin's edge (10, 40, 80, 160 and 320 ps). Each port's
  constant comes from its worst path, and each table point from the port's
  slack and arrival at that pair of edges.
* Each clock-to-output arc gets an early copy, the late table less the gap
  between the late and early arrivals timed without derates (21.9 ps on
  ``px_color[1]`` at SS, 31.0 ps on ``bist_fail[7]``). OpenSTA merges two
  arcs between the same pins unless their conditions differ, and reads no
  ``ocv_derate`` group, so the copies carry the conditions
  ``scan_en | !scan_en`` and ``!scan_en | scan_en``, which always hold. The
  top then takes the late copy for setup and the early one for hold, with
  ``scan_en`` free, at 0 and at 1 (checked in a small netlist).
* The rewrite stops on a check arc without a timed value, a timed port
  without an arc and an output without an early arrival. Each of the three
  was seen to stop it on a broken input.

Compared on the t10 top with views written from the r3 partition, flat
slack less view-based slack on the 20 worst endpoints of each check and
direction (``scripts/boundary_compare.sh``, ``func``), in ps:

.. list-table::
   :header-rows: 1

   * - check and direction
     - views of r3 as built
     - views written as above
   * - setup SS, hub to partition
     - +11.6 to +77.0
     - -3.4 to -1.5
   * - setup SS, partition to hub
     - +16.9 to +22.6
     - -7.3 to -1.4
   * - hold SS, hub to partition
     - -87.1 to -65.0
     - -2.7 to +0.7
   * - hold SS, partition to hub
     - -36.2 to -33.7
     - +3.4 to +3.8
   * - hold FF, hub to partition
     - -38.5 to -23.7
     - +0.3 to +8.1
   * - hold FF, partition to hub
     - -19.3 to -17.2
     - +1.2 to +1.5
   * - setup FF, hub to partition
     - -5.3 to +21.6
     - -9.0 to -0.9
   * - setup FF, partition to hub
     - +9.1 to +19.3
     - -1.8 to +7.0

All 160 rows agree within 10 ps. The views are now up to 9.0 ps optimistic in
setup and slightly pessimistic in hold, so the flow SDC keeps 10 ps of extra
setup uncertainty on the partitions' clock pins and drops the other boundary
margins. The largest remaining gaps start or end at a top port (``scan_in``
at -8.8 ps, of which -8.0 ps is the launch clock), where the port budget's
reference moves in flat timing as described above.

Limits of the model: each table point comes from the worst path through the
pin, so other endpoints of the same pin are covered pessimistically; the
early tables are exact only where the late and early paths share the output
driver; the clock-to-output tables and the tree latency still assume an ideal
clock edge; and the always-true conditions depend on how OpenSTA treats
conditional arcs. Each corner's session now takes about three minutes in
place of one. The ``shift`` and ``capture`` modes and the TT corner were not
compared, and the partition step of ``boundary_compare`` still splits the
check arcs at the ``BUFx4`` edge without derates, so its split of a check
arc's difference no longer applies.

On run r4
---------

With the final netlist and views of partition run r4 and the top of t10,
``scripts/boundary_compare.sh build ss func`` and ``build ff func`` give,
flat less view-based slack on the 20 worst endpoints of each check and
direction, in ps:

.. list-table::
   :header-rows: 1

   * - direction
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - hub to partition
     - -2.9 to -1.5
     - -1.1 to +0.7
     - -8.9 to -0.9
     - +0.3 to +8.9
   * - partition to hub
     - -7.8 to -2.0
     - +3.4 to +3.8
     - -2.1 to +7.0
     - +1.2 to +1.4

Every row agrees within 10 ps. The top of t10 was built on r3's earlier
views, so its boundary slacks here are those of that layout, not of a top
repaired on r4's views.

On runs r4 and t14
------------------

The top of run t14 was built, repaired and signed off on r4's views. The
same comparison on its final netlist and parasitics, 20 endpoints of each
check and direction at SS and FF in ``func``, flat less view-based slack in
ps (``runs/excerpts/boundary_views.txt``):

.. list-table::
   :header-rows: 1

   * - direction
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - hub to partition
     - -2.0 to -1.6
     - -2.7 to -0.1
     - -7.7 to -0.9
     - +0.1 to +4.7
   * - partition to hub
     - -7.9 to -3.3
     - +3.3 to +3.5
     - -2.7 to +5.8
     - +1.2 to +1.3

All 160 rows agree within 10 ps. The worst flat boundary paths of t14 are
the configuration bus into ``u_partition_3`` at +57.7 ps setup and the
``px_color`` paths into the gather queues at +52.6 ps hold, both at SS
(``runs/excerpts/flat_timing.txt``).
