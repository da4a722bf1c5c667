Routing g1: GRT-0116 after the routing stage's repair
=====================================================

Run r12's partition (release 1.2's tree, the other ``scan_out`` buffer
order) stopped in the routing stage after its repair, at 27% of the routing
tracks::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion is not real. The incremental global route that follows the
repair loses count of the tracks on a few edges, and one count went below
zero. The stage now routes every net again after the repair.

Location
--------

The failure repeats exactly from r12's ``4_cts.odb`` (with four threads in
place of eight): the same 72 setup buffers, 339 resizes, 11 clones and 298
hold buffers, then GRT-0116. ``-congestion_report_file`` writes nothing on
``-end_incremental``, so the edges were read from the router's tables in a
debugger. With ``-allow_congestion`` the incremental route reports::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              234032        516893          220.86%            65526 /  0 / 458679
    Total          1030983        738072           71.59%            65526 /  0 / 458679

Every other layer has no overflow. The M4 total is seven horizontal edges in
GCell row 79, columns 90 to 97 (x 51.30 to 55.86 um, y 45.03 to 45.60 um),
each with a usage of -1 stored as 65,535 against a capacity of 9 or 10.
Nothing there is unusual (``runs/pictures/r12_congestion.png``, drawn from
r12's database by ``runs/records/g1_picture``): the span lies 11 um above
macro ``entry[1].pair[1]``, away from its pin edge, the cell density is
44%, no clock net and no M4 strap crosses it, and none of the repair's cells
stands in its GCells. The missing three tracks cover exactly the first
route's M4 segment of ``net4253``, which ``rebuffer4257`` drives, where the
setup repair was working. Which of the repair's reroutes released it more
than once was not traced.

The router's own consistency check (``verify3DEdgesUsage``) passes after the
first full route, passes on the repair's incremental updates 2 to 13, and
fails on the 14th (``GRT-1247 v_edge mismatch 7 vs 8``). r10's incremental
route fails the same check (``6 vs 7``), but none of its counts went below
zero, so nothing stopped it. Whether a stage fails therefore depends on the
cell order, which moves the repair's reroutes.

Fix
---

A full global route of r12's repaired placement uses 27.01% of the tracks
with no overflow on any layer, and passes the consistency check. The
routing stage (``flow/stages/5_route.tcl``) now repairs on the first global
route without an incremental route and writes the repaired database. The
port hold sessions each route globally in full, and the detailed phase
routes every net globally again from that database before filling the rows
and routing in detail. A full route takes about 15 s at the partition.

At global route, on r12's and r10's clock-stage databases, with the
incremental route kept for the repair and a full route after it:

.. list-table::
   :header-rows: 1

   * - case
     - overflow after repair
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - r12, stage as it was
     - GRT-0116
     - -30.3 / -50.1 (on the faulty routes)
     - +5.8
   * - r12, full route after the repair
     - 0 (27.01%)
     - -26.5 / -30.1
     - +10.6
   * - r10, stage as it was
     - 0
     - -28.6 / -28.8
     - +12.8
   * - r10, full route after the repair
     - 0 (26.98%)
     - -28.1 / -28.3
     - +13.7

Three netlists
--------------

The fix is judged on release 1.4's partition netlist and two scripted
variants of it (``scripts/netlist_variant.py``, ``make ...
SYNTH_VARIANT=swap`` or ``shuffle`` in a scratch clone): the drivers of
``scan_out[2]`` and ``scan_out[3]`` exchanged, as between r10 and r12, and
the 18,580 instances of the netlist in a shuffled order (seed 1).

All three were built by make from empty build folders on the release's
flow (r13 at ``b3f47fa`` in the release clone, r14 and r15 in scratch clones
of the same commit, with four routing threads in place of eight). Timing is
the worst setup slack against the flow constraints with SS and FF loaded,
and at SS alone in the ECO's SS session on the extracted wires:

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - overflow, first route / after repair
     - router markers
     - setup at global route before / after repair (ps)
     - setup routed, before / after the ECO (ps)
   * - r13
     - the 1.4 netlist (``8bfc83d9``)
     - 0 / 0 (26.64%, 26.66%)
     - 0
     - -33.0 / -8.1
     - +12.9 / +17.8
   * - r14
     - ``scan_out`` drivers exchanged (``0dd0e6b6``)
     - 0 / 0 (26.65%, 26.66%)
     - 0
     - -32.8 / -8.1
     - +10.3 / +16.7
   * - r15
     - instances shuffled (``d4cfe1bb``)
     - 0 / 0 (26.65%, 26.66%)
     - 0
     - -32.8 / -8.1
     - +10.3 / +16.7

The three end within 1.1 ps of each other. The shuffled netlist's placement
(``3_place.odb``) is byte-identical to r13's, and the exchanged drivers' is
not, since the two buffers stand on different nets. The clock-stage
databases of all three differ, including r13's and r15's from the same
placement: ``optimize_mirroring`` mirrored 12,356, 12,356 and 12,355 cells
and left 133,813.2, 133,814.0 and 133,813.8 um of wire in the three runs,
on one thread. The clock stage therefore does not repeat byte for byte, a
fault that the checksums of the base must meet (README, open items).

Not checked
-----------

The incremental route's fault lies in OpenROAD 26Q2, which was not edited,
and a newer release was not tried. The repair now runs without an
incremental route, so the nets that it changes are not routed again until
the next full route. The variants' hold and the sign-off checks were not
run, only the stages up to the ECO.
