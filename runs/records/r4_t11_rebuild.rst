Partition r4 and top t11 and t12: rebuild on the mended views
=============================================================

Partition r4
------------

The partition's stage stamps of run r3 no longer matched the checkout: two
make invocations had rewritten its clock-tree and routing stamps (record
u1), and the shared clock-stage file had changed after r3 was routed. Its
clock-tree database, written by one of those invocations, matched the
checkout, so run r4 is r3's floorplan and placement with that clock tree,
routed again by the current routing, ECO and final stages. The routing stage took
87 minutes on eight threads (76 minutes of detailed routing, 0 violations),
and the ECO swapped one cell and one clock gate to LVT. The abstract LEF of
r4 is identical to r3's.

Sign-off runs s11 and s12 (``--record``) of r4 give SIGNOFF PASS in ``func``, ``shift`` and
``capture``, with its figures within a few picoseconds of r3's:

.. list-table::
   :header-rows: 1

   * - figure
     - r3, s8
     - r4, s11 and s12
   * - setup at SS, TT, FF (func)
     - +5.6, +155.7, +211.5 ps
     - +19.1, +155.1, +211.4 ps
   * - setup at SS (shift, capture)
     - +8.08 ns, +9.01 ns
     - +8.10 ns, +9.02 ns
   * - hold at SS, TT, FF
     - +18.3, +14.6, +2.4 ps
     - +16.4, +13.1, +2.4 ps
   * - clock-pin slew at TT, port register skew
     - 38.4 ps, 41.6 ps
     - 39.4 ps, 39.0 ps
   * - utilization (``scripts/measure.tcl``)
     - 53.9%
     - 53.8%
   * - IR drop, power
     - 0.19%, 32.0 mW
     - 0.19%, 32.0 mW
   * - mutants (design bench alone), control
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20

The scan shift (13 of 13), four-state (27 of 27) and test-enable (3 of 3)
runs pass on r4's final netlist.

Views of r4
-----------

The views of r4 are written as record v2 describes at its end: check arcs
as tables over the clock and data edges with the partition's derates, no
port loads, and an early copy of every clock-to-output arc. The median
register latencies are 345.3, 256.9 and 207.2 ps at SS, TT and FF. Each
corner's session takes about 90 s.

Top t11
-------

Run t11 built the top on r4's views with four changes of the top's flow:

* A far-pin branch whose registers are more than 20 ps after their clock's
  median at SS takes its feed from one buffer further up. On t10's clock
  database this moved three branches, ``u_core_reset.stage2_reg``'s from
  60.8 to 12.6 ps late.
* At global route, the clock buffer that drives port registers more than
  25 ps late is fed from one buffer higher, in up to three rounds. On t10's
  global-routed database this took the port registers from -30.3 to
  +62.4 ps of their mean to -28.9 to +22.7 ps. Removing the late delay
  buffers instead left them at +62.5 ps, and inserting or removing cells
  outside the resizer during an incremental route stopped OpenROAD.
* Two more rounds of slew, setup and hold repair on the new global routes.
  On t10's database the slew misses at the estimate went from 30 (up to
  829 ps) to none, hold from -28.1 to +6.0 ps and setup from -112.4 to
  -38.0 ps against the flow SDC.
* The top's own scan outputs get 60 ps more in the flow SDC, and the
  boundary margins drop to 10 ps of extra setup on the partitions' clock
  pins, since the views now agree with flat timing.

Its clock stage ran in 6 minutes, with every partition within 12 ps of the
top's median (573.0, 555.5, 553.7 and 552.8 ps against 564.4 ps at SS) and
setup -5.0 ps, hold +13.2 ps on placement parasitics after 1,930 hold
buffers. At global route the estimate read hold at -14.3 ps on 562
endpoints, the worst on the stream's scan inputs
(``u_hub.u_stream.place_0[60]_reg/SI``), whose gated clock branches the
global-route estimate had put 30 ps later than routing did on t10. The hold
repair then stopped after an hour, in the incremental route of its own
legalizations::

    [INFO RSZ-0046] Found 562 endpoints with hold violations.
    [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 11%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route had used 15.6% of the capacity with no overflow, so
the hot spot was local, where the hold buffers went.

Top t12
-------

Run t12 takes 10% in place of 20% off M4 to M7 in global routing, as the
router asked, and is otherwise t11.

Its clock stage fed three far-pin branches from higher in the tree (from
66.1, 57.4 and 26.3 ps late to 15.4, 7.8 and 6.1 ps at SS) and ended at
setup -5.0 ps and hold +13.2 ps on placement parasitics. The routing stage,
against the flow SDC with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - point
     - setup (ps)
     - hold (ps)
     - slew over the flow's 250 ps
   * - after the first global route
     - -23.9
     - -8.4
     -
   * - after the common repair (301 hold endpoints, 47 min)
     - -13.5
     - -1.4
     -
   * - after the first repair round of the top's script
     - -88.5
     - +14.5
     -
   * - after the second round
     - +5.7
     - +13.8
     - one pin, 260 ps

The port registers read -42.4 to +21.6 ps of their mean at SS, so no
clock buffer was moved. The early side is left to the clock stage, because
a buffer inserted during the incremental route stops OpenROAD. The first
round's setup figure came after its incremental route, and the second round
repaired it; slew, setup and hold then met the flow SDC's margins when
detailed routing began, 55 minutes into the stage.

Detailed routing of t12 converged slowly. The violations after each
iteration from 02:36 on were 11,003, 4,873, 4,400, 2,502, 2,055, 1,726, 1,571
and 1,451 at 04:30, with the later iterations taking about 10 minutes each
on two of the ten threads, which shows the violations bunched in a few
regions. After the eighth iteration they were mostly end-of-line keep-out
(628), shorts (377) and cut spacing (144), the most on M4::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short              107     12    111      3     91      4     26      1     14      4      4
    eolKeepOut         108      0    140      0    257      0     87      0     24      0     12

The route of t10, with 20% off M4 to M7, had ended with no violation, so
the lower adjustment that let t12's global route through its hold repair
leaves detailed routing a fuller M4 to M7. Run t12 was stopped in
detailed routing, so it has no routed database, ECO, final stage or
sign-off. The next attempt should keep 20% and cut what the common hold
repair at global route has to do instead: on t11 and t12 the worst of its
endpoints were the stream's scan inputs, whose clock the global-route
estimate puts about 30 ps later than routing does.
