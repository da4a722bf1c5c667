Runs r6 to r8, t16 and t17: flat hold at FF, and a partition that repeats
==========================================================================

Release 1.1 as first signed off (runs r5 and t15, release commit
``36167b2``, record r5_t15) missed one timing target: flat hold at FF read
+2.9 ps against release 1.0's +3.1 ps. The path lies inside
``u_partition_0`` (``write_entries[194]`` to a scan input of
``capture_color[103]``), and r5 alone read +1.8 ps there. The routed ECO
gave the partition no margin, so that r5's database and views stayed as the
clean build made them.

The routed ECO now has partition targets (commits ``a791eb7`` and
``e79eb19``, ``flow/stages/5_eco.tcl``): each path under +6 ps of hold slack
at FF has its LVT cells made RVT where setup keeps 30 ps, and each path
under +14 ps of setup slack at SS has its RVT cells made LVT where hold
keeps 10 ps. The setup target is there because the hold swaps cost r5
1.9 ps of setup at SS in a trial (+13.7 to +11.8 ps), and flat timing's
worst setup path at SS also lay inside the partition, against release
1.0's flat +11.0 ps.

Attempts at flat hold at FF
---------------------------

1. Scratch trial after the first release runs (record r5_t15): the hold
   target alone on r5's routed database gave the partition +3.7 ps of hold
   at FF and +11.8 ps of setup at SS in the ECO stage. It changed the
   partition's TT view, and the top was not rebuilt on it then.
2. Run r6: a clean build of the partition from an empty build folder in a
   clean clone at ``a791eb7``, whose ``5_eco.tcl`` was replaced by
   ``e79eb19``'s before its ECO stage ran. Synthesis, floorplan and
   placement databases were byte-identical to r5's. The clock stage was
   not: its detailed placement mirrored 12,175 cells where r5's mirrored
   12,173 (HPWL 134,569.2 against 134,568.9 um), with the same log up to
   that line. Detailed routing went 7,693, 1,372, 1,015, 46, 5, 5, 0. The
   ECO swapped 22 cells to RVT for hold misses, 61 for the FF target and 43
   to LVT for the setup target. Sign-off run s29 (``--record``, in that
   clone only) gave SIGNOFF PASS with setup at SS +3.3 ps and hold at FF
   +3.7 ps. The setup path is ``u_insert_unit.decide_entries[111]`` to
   ``write_entries[211]``: 23 cells, every one LVT, and a launch clock at
   407.0 ps against 342.4 ps at the capturing register. No Vt swap can
   reach the target there. A top on r6's views would bind flat setup at SS
   near +3.3 ps, under release 1.0's +11.0 ps, so the top's build in that
   clone was stopped after its clock stage.
3. Run r7, kept: r5's routed database, from the clean clone of release
   1.1, with the ECO stage of ``e79eb19``, rerun by make in a clone whose
   build folder was a copy of the first release clone's. The ECO swapped 15
   cells to RVT for the FF hold target, 17 to LVT for the setup target and
   one clock gate to LVT. Then make rebuilt the top from its floorplan
   stage on r7's views as run t16.

Results
-------

Sign-off runs s30 (partition) and s31 (top), both ``--record`` and SIGNOFF
PASS; flat timing from ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - figure
     - r5, t15 (s22, s25)
     - r6 (s29)
     - r7, t16 (s30, s31)
   * - partition setup at SS, TT, FF (ps)
     - +13.7, +155.1, +210.9
     - +3.3, +154.5, +210.9
     - +18.1, +155.1, +210.9
   * - partition hold at SS, TT, FF (ps)
     - +18.9, +15.1, +1.8
     - +16.6, +13.1, +3.7
     - +18.9, +15.1, +3.7
   * - partition port skew at SS, TT, FF; clock-pin slew (ps)
     - 40.8, 36.9, 34.7; 38.6
     - not read
     - 40.8, 36.9, 34.7; 38.6
   * - partition IR drop, VDD and VSS
     - 0.19% (VSS)
     - not read
     - 0.15%, 0.19% (1.30 mV)
   * - partition LVT cells
     - 10,022
     - not read
     - 10,023
   * - top setup at SS, TT, FF (ps)
     - +14.9, +132.6, +195.5
     - not built
     - +14.9, +132.6, +195.5
   * - top hold at SS, TT, FF (ps)
     - +25.3, +17.6, +5.2
     - not built
     - +25.3, +17.6, +5.2
   * - flat setup at SS (ps)
     - +13.7 (inside the partition)
     - not built
     - +14.9 (the top's ``m_axis_tready`` path)
   * - flat hold at SS, FF (ps)
     - +22.9, +2.9
     - not built
     - +22.9, +4.8 (``scan_in[3]`` to ``u_partition_0``)

The top's floorplan, placement, clock-tree, first global-route, routed, ECO
and final databases of t16 are byte-identical to t15's: r7's views changed
no decision of the top's flow, and the top's ECO made the same 323 swaps.
Only the GDS differs, since it merges r7's. Sign-off's IR drop (VDD 0.95%,
VSS 0.80%), the ten worst instances of each rail and the drop maps at the
power virus (``make maps-hussar_aar MAP_STAGE=6_final``) are the same as
t15's, so the three IR targets stay missed with the attempts of record
r5_t15. The project's own checks and the memory test passed on r7 and t16
(``runs/excerpts/own_checks.txt``).

Every timing target of release 1.1 is now met: setup at SS +14.9 ps at the
top and flat (at least +10.8 and +11.0), hold at SS +25.3 ps at the top
(at least +17.5), hold at FF +5.2 ps at the top and +4.8 ps flat (at least
+2.7 and +3.1).

What the partition's repeatability means
----------------------------------------

Two clean builds of the same partition inputs on this machine, at the same
thread counts, gave r5 (+13.7 ps of setup at SS) and r6 (+3.3 ps), and a
build on an earlier machine of this kind gave +4.0 ps. The first stage
whose database differs is the clock stage. So release 1.1's partition rests
on one database, r5's, as release 1.0's rested on r4's: a build from an
empty folder at the release commit gives SIGNOFF PASS at the partition, but
it may give flat setup at SS under release 1.0's +11.0 ps, and its top was
not built.

Where the clock stage stops repeating: the stage was run four more times on
r5's placement database in scratch clones, writing its database before the
last legalisation and before ``optimize_mirroring``:

- Two runs at four threads wrote byte-identical databases at both points,
  and identical logs up to ``optimize_mirroring``, which then mirrored
  12,175 and 12,174 cells (r5: 12,173; r6: 12,175).
- ``optimize_mirroring`` in fresh sessions that read the same pre-mirroring
  database mirrored 12,174 cells six times out of six, at one and at four
  threads, with byte-identical output.
- Two runs of the whole stage at one thread wrote the same pre-mirroring
  database as the runs at four threads, mirrored 12,176 cells each, and
  wrote byte-identical databases, in 737 and 761 s against about 570 s.
  These two runs also wrote the two extra databases in the stage's session,
  and mirrored 12,176 cells; the committed stage at one thread, without
  them, mirrored 12,174 in both clean builds below. The session's state
  counts, not only the database.

So the stage's own ``optimize_mirroring`` at four threads does not repeat,
from a state that its database does not hold. Commit ``ec7132d``, after the
release, runs the partition's clock stage on one thread; the top's clock
stage repeated at six threads (t15 and t16) and is unchanged. r7 keeps r5's
clock stage, so a build from an empty folder at ``ec7132d`` gives a
partition other than r7.

Release build: runs r8 and t17
------------------------------

Two clean clones at ``ec7132d`` built the partition with ``make -j2
final-aar_partition abstract`` from empty build folders, side by side (run
r8 and its twin). Synthesis, floorplan and placement were r5's again; the
clock stage mirrored 12,174 cells in both; detailed routing went 7,569,
1,437, 983, 39, 4, 4, 0 in both; the ECO swapped 15 cells to RVT for the FF
hold target, 17 to LVT for the setup target and one clock gate to LVT, the
same list as r7's. Every database, the netlist and the LEF and Liberty views
of the two builds are byte-identical; the GDS files differ in 256 bytes, all
in the time stamps of the library and structure records. r8's netlist and
views are byte-identical to r7's, its DEF differs from r7's in the wires of
a few nets (28 lines), and its flow timing is r7's: setup at SS +18.1 ps,
hold at FF +3.7 ps.

r8's build folder then went into a clean clone of ``ced260a``, whose changes
since ``ec7132d`` are documents alone, and make built the top from
synthesis (run t17). Every database of t17 from the floorplan to the final
one, its netlist and its ECO's swap list are byte-identical to t16's (and so
to t15's); its SPEF differs only in its date line. In that clone, beside the
locked limits, ``signoff run --release`` gave SIGNOFF PASS at the partition
(s34) and then at the top (s35), with the record check against
``runs/signoff.csv`` as s30 and s31 wrote it. s34's figures equal s30's:
setup +18.1, +155.1, +210.9 ps, hold +18.9, +15.1, +3.7 ps, port skew 40.8,
36.9, 34.7 ps, clock-pin slew 38.6 ps, IR drop 0.15% VDD and 0.19% VSS,
31.98 mW. s35's equal s31's: setup +14.9, +132.6, +195.5 ps, hold +25.3,
+17.6, +5.2 ps, port skew 36.5, 42.9, 44.2 ps, clock-pin slew 44.8 ps, IR
drop 0.95% VDD and 0.80% VSS with the same ten worst instances, 147.7 mW.
In the same clone, ``make flat-timing`` read setup at SS +14.9 ps, hold at
SS +22.9 ps and at FF +4.8 ps; the project's own checks and the memory test
passed (``runs/excerpts/own_checks.txt``); ``scripts/boundary_compare.sh``
gave the same tables as on r7 and t16; and ``make handoff`` wrote both
hand-off folders from s34 and s35.

Boundary comparison
-------------------

``scripts/boundary_compare.sh`` had printed that 40 of the views' check
arcs differ by over 1 ps from the partition timed alone. The partition step
took the derates out, on the belief that ``write_timing_model`` leaves them
out, and kept the SDC's driving cell, which overrides
``set_input_transition``. The views keep the derates of the partition's
``clocks.sdc`` (an output arc of a view is 1.05 times the same arc alone
without them), and a check arc is read at the slew that the top gives the
pin. With the derates kept, each pin at the top's slew and ``clk`` at the
four partitions' mean slew (commit ``73f65b9``), 14 arcs differ by over
1 ps at SS, by up to 2.6 ps, and 8 at FF, by up to 1.6 ps; the ranges of
flat less view-based slack are unchanged, and the three ``scan_out``
endpoints over 10 ps now split into 5.2 to 6.3 ps of launch clock, 4.2 ps
of the hub's capture clock and 1.8 to 2.0 ps of data path
(``runs/excerpts/boundary_views.txt``).
