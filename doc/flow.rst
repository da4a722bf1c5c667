Implementation flow
===================

The flow builds the partition ``aar_partition`` once and the top
``hussar_aar`` around four placed copies of it. Each stage is a Tcl script
run by Yosys or OpenROAD from the repository root, and make drives them. A
stage saves its result under ``build/<level>/`` before the next one starts.

Running the flow
----------------

You run a stage of one level with ``make <stage>-<level>``, for example
``make synth-aar_partition`` or ``make route-hussar_aar``. ``make final``
builds both levels to GDS, the partition first, ``make signoff`` then runs
the sign-off command on both and ``make own-checks``, which runs every one of
the project's own checks on both and fails at the end if any failed, and ``make clean``
removes both build folders. The partition's OpenROAD sessions run with four
threads, the top's with six, and detailed routing with eight (ten at the
top). The partition's clock stage runs on one thread: at four,
``optimize_mirroring`` in that stage's session mirrored a different number
of cells in each of three runs from byte-identical databases, so two clean
builds of the same inputs routed to +13.7 and +3.3 ps of setup at SS (record
r6_r7_t16). On one thread its result still followed the process's heap: from
release 1.4's placement, the stage run with a 1,000-character variable in
its environment or with the C library's thread cache off wrote another
database each time, with 8 cells in another orientation, and a build with
the variable routed another partition (record h2_recover_removal). Neither
the placement stage nor the clock stage calls ``optimize_mirroring`` now,
and ``make env-repeat`` checks that both stages of both levels write the
same databases in two other environments (see Own checks). With that, a run
repeats exactly at these thread counts; the top's stages repeated byte for byte in runs t15 and t16. Each stage runs a
copy of its script from ``build/<level>/.run/``, because OpenROAD reads a
script as it goes and an edit during a run would otherwise reach it.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - writes
   * - ``synth-<level>``
     - ``flow/stages/1_synth.tcl`` (Yosys)
     - ``1_synth.v``, ``1_synth.log``, ``1_synth_cells.rpt``,
       ``1_synth_stat.rpt``
   * - ``floorplan-<level>``
     - ``flow/stages/2_floorplan.tcl``
     - ``2_floorplan.odb``, ``2_floorplan.log``
   * - ``place-<level>``
     - ``flow/stages/3_place.tcl``
     - ``3_place.odb``, ``3_place.log``, ``scan_chains.txt``
   * - ``cts-<level>``
     - ``flow/stages/4_cts.tcl``
     - ``4_cts.odb``, ``4_cts.log``
   * - ``route-<level>``
     - ``flow/stages/5_route.tcl``
     - ``5_1_grt.odb``, ``5_route.odb``, ``5_route.log``,
       ``5_route_drc.rpt``
   * - ``eco-<level>``
     - ``flow/stages/5_eco.tcl``
     - ``5_eco.odb``, ``5_eco.log``, ``5_eco_routed.spef``
   * - ``final-<level>``
     - ``flow/stages/6_final.tcl``, then ``flow/stages/gds.sh`` (KLayout)
     - ``6_final.odb``, ``.v``, ``.def``, ``.spef``, ``.gds``
   * - ``abstract``
     - ``flow/stages/abstract.tcl``, one session a corner
     - ``aar_partition.lef``, ``aar_partition_<corner>.lib``

A stage is redone when the content of its inputs changes, not their dates.
Before each stage, ``flow/stamp.sh`` hashes the stage's input files into
``build/<level>/.inputs/<stage>.sha`` and rewrites that file only when the
hash differs, and the stage depends on the stamp. The inputs are the level's
RTL, the stage script, the shared Tcl in ``flow/lib``, the level's settings
and SDC files, and the previous stage's output.

The top's stages also depend on the partition's views, written from the
stage that ``VIEW_SOURCE`` names: ``6_final``, the routed partition with its
extracted parasitics. Each corner's view is written in a session of its own,
because with several corners loaded the fast view takes the slow corner's
clock-to-output delays and hides hold misses at the top. The views are
written from ``views.sdc``, which sets no driving cell on ``clk``, because a
driving cell would be counted into every arc of the view. From the final
database, whose bus ports are joined, ``write_timing_model`` declares each
bus with no member and writes its bits as separate pins, and the stage moves
the bits into their buses, without which the top links its pins to empty
members that have no arc. The views are then made to agree with flat timing
of both netlists on the boundary paths (record v2). The ports carry no load
in the session, since ``write_timing_model`` would add it to every pin
capacitance and clock-to-output table and the top loads the pins again.
Every setup and hold arc is timed again with the partition's 5% derates,
from an ideal source, and written as a table over the clock pin's edge and
the data pin's edge, because the tool writes scalars at the driving cell's
edge and leaves the derates out. Each clock-to-output arc gets an early copy
for hold, the late table less the gap between the late and early paths. The
two copies carry the conditions ``scan_en | !scan_en`` and
``!scan_en | scan_en``, which always hold, because OpenSTA merges two
unconditioned arcs between the same pins. Views of the
partition's clock-tree database, with placement parasitics, differ from the
routed partition's by more than the latency: on the database of run r1 their
clock-to-output delays were 40 ps later at FF (82 ps at SS) and their input
hold requirements 9 ps lower (24 ps at SS), so a top built on them repaired
too little hold at the partitions' pins. CI writes the views
from ``3_place`` so that it can reach the top's synthesis without routing the
partition.

Settings
--------

``flow/<level>/setup.tcl`` holds what differs between the levels: the top
module, its RTL files, macros, hardened blocks and their views, threshold
voltages, the flow SDC, the routing layers and the scan ports.
``flow/lib/kit.tcl`` holds the ASAP7 paths and the cells that the flow names.
``flow/lib/setup.tcl`` opens an OpenROAD session: it reads the technology,
the cell LEFs and the Liberty of the SS and FF corners, and once a stage has
loaded its netlist or database it applies the dont-use list, the platform's
wire RC, M5 for clock wires, and M8 and M9 resistance.

Each level keeps its clock-tree settings in ``flow/<level>/clock.tcl`` (the
tree's buffers and sink clusters; the partition's port-register limit) and
its routed timing ECO's hold and setup targets and guards in
``flow/<level>/eco.tcl``. The top's ``clock.tcl`` is its whole clock stage;
the partition's is read by ``flow/stages/4_cts.tcl``. The metal-only ECO's
settings (spare pattern, tie nets, last routing iteration and the margins of
the changed paths) live in ``eco/<level>/settings.tcl``, which no stage of a
base reads, so that changing them never rebuilds a base.

Spare cells and decap
---------------------

The placement stage adds spare groups after the port buffers and the first
``repair_design`` (``flow/lib/spares.tcl``). Each group holds two INVx1, a
BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an XOR2xp5, an
XNOR2xp5, an AO22x1 (a 2:1 select with one of the inverters) and an SDFHx1,
all RVT, and a TIELOx1 whose net ties every input; every output is open. A
hexagonal lattice and a greedy cover put every logic cell within 14 um of a
group at placement (``spare_radius``), and a group is added beside any group
nearest to more than 1,000 logic cells (``spare_cells_per_group``) until the
spares reach 1.5% of the logic (``spare_share``). The gates and ties are
dont_touch and get their supply pins when they are made, since
``global_connect`` skips dont_touch cells; the flops stay free. Their tied
clock and scan input keep them off the tree and the chains, and the shift
mode's constraints hold no spare's SE pin. ``make spares-<level>`` checks
the groups and the reach on the final database and writes the spare list.

The routing stages fill the rows with decap and fillers in one pass just
before detailed routing (``flow/lib/fill.tcl``): the widest cell that fits
goes first, so decap takes every gap of four sites or more, and fillers close
the rest. ``make decap-<level>`` counts the decap and sums its capacitance
and leakage from ``flow/lib/decap_values.tsv``, which
``scripts/decap_values.py`` simulates with the kit's transistor models
because the kit's Liberty has no decap cell.

Synthesis
---------

The level is flattened and mapped to the LVT and RVT cells of the SS corner.
SLVT is left out until timing needs it. The specification allows at most
32% SLVT.

.. list-table::
   :header-rows: 1

   * - step
     - setting
   * - state machines and memory read registers
     - kept as written (``-nofsm``, ``-nordff``), so every register keeps its
       RTL name
   * - clock gating
     - every register with an enable is gated by an ``ICGx1_ASAP7_75t_R``
       (``clockgate -min_net_size 1``), and registers whose reset overrides
       the enable are first turned into ones whose enable covers the reset
   * - gate test enable
     - the inferred gates' SE pins are tied to the level's ``test_enable``
       net, which is ``scan_en`` alone, like the gates of ``aar_clock_gate``
   * - register names
     - ``splitnets`` and ``rename -wire -suffix _reg`` before mapping, so a
       register ``q[3]`` becomes the instance ``q[3]_reg``. Each
       ``splitnets`` is followed by ``sort``, because the pass adds its wires
       in the order of their heap addresses, which the process's environment
       moves, and release 1.2's netlist took either of two forms from one
       session to the next (record y1_synthesis_order)
   * - flops
     - ``DFFHQNx1`` of the first threshold voltage, which has the scan twin
       ``SDFHx1``. ``DFFHQx4`` is excluded because it has none. The reset
       synchronizers map to ``DFFASRHQNx1``
   * - logic
     - ABC with a delay target of 700 ps and the driving cell ``BUFx2``
   * - constants
     - one tie cell for each value, and a ``BUFx2`` for each port driven
       straight from another port

ABC counts no clock-to-output, setup or wire delay, so its target is the
810 ps that a register-to-register path has for logic and wire, less about
100 ps for wires. ``1_synth_cells.rpt`` gives the cell, flop, clock gate,
buffer and macro counts and the share of each threshold voltage.

``flow/netlists.sha256`` holds the checksum of each level's netlist (``make
synth-sums`` writes it). ``make synth-check-<level>`` synthesizes the level
into ``build/synth_check``, once with the default heap and once with the C
library's thread cache off, and fails unless both netlists match it. CI runs
it on every landing. Update the checksums with any change of the RTL or of
the synthesis script. ``make synth-probe`` synthesizes release 1.2's
partition at its release commit and reports which of its two forms this
environment gives. Run it in each session that builds or checks a base, and
state its result in the build record.

Scan
----

``flow/lib/scan.tcl`` holds the two procedures that the placement stage
calls.

``scan_replace`` runs after the floorplan and before global placement. It
rebuilds every ``DFFHQNx<n>`` as ``SDFHx<n>`` under its own name, ties SE to
the ``scan_en`` port, and frees the level's ``scan_out`` ports from the tie
cells of the RTL. The reset synchronizers' asynchronous flops stay as they
are.

``scan_stitch`` runs after global placement. It groups the scan flops by the
clock port that reaches them and shares the level's chains among the clocks
in proportion to their flops. The flops of one clock are cut into strips from
west to east, one strip a chain, and each strip runs south on its western half
and back north on its eastern half. No chain ends on the first stage of a
synchronizer. ``build/<level>/scan_chains.txt`` lists every chain in order,
with its clock and ports, and the flops left out.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
   * - ``aar_partition``
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``hussar_aar``
     - 4
     - ``scan_in[19:16]``, ``scan_out[19:16]``

Note that ``SDFHx1`` has only an inverted output, so the data inverts at
every flop of a chain.

After stitching, the placement stage puts a ``BUFx4`` on every data port
(``buffer_ports``), so that no port meets logic or a long wire directly.
At the top each partition's four chains have their ``scan_in`` and
``scan_out`` ports on the north edge over that partition's own scan pins.
From the west end they would cross up to 500 um of spine to the eastern
partitions, which missed the test ports' 450 ps functional budget by up to
510 ps.

Constraints
-----------

Each level has its constraints in ``constraints/<level>/``, in ps and fF.
``clocks.sdc`` holds the clocks, uncertainty (30 ps setup, 8 ps hold), the
crossings and the derates (5% on cells and nets, 10% on the typical-only
macros). ``ports.sdc`` holds drivers, loads and port delays by interface,
counted from the mean clock arrival at the registers. The mode files source
both.

.. list-table::
   :header-rows: 1

   * - file
     - use
     - test pins
   * - ``flow.sdc``
     - placement and repair
     - ``scan_en`` and ``test_mode`` free, so that repair sees the shift
       paths and the clock passes every clock gate. The reset ports get
       capture's budget, so that hold is repaired through the synchronizers'
       test-mode selects
   * - ``func.sdc``
     - sign-off, functional mode
     - ``scan_en`` and ``test_mode`` held at 0
   * - ``shift.sdc``
     - sign-off, shift mode at 100 MHz
     - the scan flops' SE pins held at 1, the ports free
   * - ``capture.sdc``
     - sign-off, capture mode at 100 MHz
     - ``scan_en`` held at 0 and ``test_mode`` at 1, the scan inputs and the
       reset ports timed against their own clocks with 4.0 ns, hold included
   * - ``views.sdc``
     - partition timing views
     - free, and no driving cell on ``clk``

The shift mode holds SE at the flops rather than the ports, because OpenSTA
passes no clock edge through a clock gate whose test enable is held at 1.

Every partition port except ``clk`` gets 600 ps of input or output delay, so
the top's wires get most of the cycle. The top's budgets are those of the
specification, with 4.0 ns each way on the ring and the test ports in shift
and 450 ps in func. The ring's flops form the top's last chain, on
``scan_in[19]`` and ``scan_out[19]``, because the stitching gives each clock
its own chains in the order of the clocks' names, and those two ports are
timed against ``ring_clk``. The floorplan check fails if another chain takes
port 19. At the top the flow SDC gives the scan data ports their functional
450 ps, which binds harder than shift's 4.0 ns at ten core periods, and scan
enable and test mode their shift budget with a ten-cycle multicycle path.
``scan_en`` reaches only SE pins and changes only while the clocks run at the
100 MHz test rate. ``test_mode`` reaches only the two reset selects and
changes only while both reset ports are low. The reset ports are asynchronous
in func and shift, bounded by one core period without a hold check into the
synchronizers' reset pins and through them to the ports they gate, as are
the crossings between ``clk`` and ``ring_clk``. In capture, and in the flow,
they are also timed against their own clocks, hold included, with the flow's
``rst_n`` at ten core periods like ``scan_en``.

Clock tree
----------

``4_cts.tcl`` builds one tree per clock with ``BUFx4``, ``BUFx8`` and
``BUFx12f`` in LVT and sink clusters of 20 within 40 um. Clock wires are
estimated on M5, whose resistance is a third of the platform's default. The
SRAMs' clock pins are disconnected before the build, because the tree
builder would give them a shallow tree of their own that arrives well ahead
of the registers. After the build each SRAM clock pin gets a ``BUFx8`` of
its own, driven from the net that drives the nearest leaf buffer, so the
SRAM is clocked at the depth of the registers beside it. An SRAM clock pin
loads 25 fF, as much as a cluster of 20 flops, and when the pins were hung
directly on the leaf nets those leaves reached 144 ps of slew against the
60 ps limit.
The partitions' clock pins are disconnected too. Left on the builder's tree,
they made it delay the top's registers to the partitions' insertion delay
with chains of up to 36 delay buffers. The top has a clock-tree script of its
own, ``flow/hussar_aar/clock.tcl``, which feeds each partition's pin through
a trunk of ``BUFx12f`` from the clock port's net, one stage per 60 um of the
longest trunk (five stages for 271 um), spread evenly on the line from the
port to the pin. Every trunk has the same number of stages. Hung directly on the tree's root net, as the partition's stage script
would do, the pins of the outer partitions saw a 500 ps edge, which the
partition's view turns into some 150 ps more hold at every input, and hold
repair ran out of buffers (RSZ-0060). After the trunks are built, each
partition is balanced on its own, because trunks of equal stages on unequal
wires left the partitions 55 ps apart. A partition's register latency is its
pin's arrival plus its median register latency from the clock port, which the
abstract stage writes beside each view (``aar_partition_<corner>.latency``);
the view's ``max_clock_tree_path`` is the latest register's and put the
target 39 ps late. Buffers go ahead of the top's tree while the latest
partition is more than 12 ps after the top's median, and ahead of each
partition's pin while it is more than 12 ps early, at SS. Register clock pins
more than 50 um from their leaf buffer then get a branch of the same depth,
a copy of the leaf's parent beside it driving a copy of the leaf at the
pins' centre, because such a leaf routed on M2 slowed their edge to 124 ps.
A branch's long wire slows the edge at its lower buffer, so a branch whose
registers are more than 20 ps after their clock's median at SS takes its
feed from one buffer further up, unless that leaves it more than 20 ps early.
The steps that both levels share, the tree build and the repair and report
steps, are in ``flow/lib/cts_stage.tcl``.

The tree builder treats clock gates like macros and delays them to the
registers' insertion delay, so that much of each partition's 400 ps or so of
latency at SS is delay buffers. The gated registers then arrive later than
the others by their gate's own branch, except behind the memory-test gates,
which sit two gates deep and came out 68 ps early at SS. Port budgets count
from the mean arrival, so a port register far from the mean loses the
difference from its port's budget. ``delay_early_port_registers`` puts a
``BUFx4`` ahead of every port register more than 30 ps early at SS (15 ps at
the top, whose routed tree moved its mean 18 ps later than the estimate),
one leaf net at a time, and repeats that up to four times.

The SDC is read again once the tree is built, with ``::clock_tree_built``
set, so that the port budgets count from the registers' mean clock arrival.
In the partition, ``delay_capture_registers`` then puts a ``BUFx4`` ahead of
the clock pins of registers that end a path with less than 20 ps of setup at
SS, one leaf net at a time, for up to three rounds, where the register is no
port register and keeps 40 ps of setup on its own output. The register tree
and the gated trees share only the clock root, so a path from one into the
other carries both branches' derates. On the first 1.4 build (a4) such a
path, from ``tolerance[0]_reg`` into ``u_insert_unit.capture_high``, missed
by 33 ps here and by 31 ps once routed, all in LVT cells that the ECO cannot
speed.
Setup is repaired first with a 10 ps margin, then hold with a 15 ps margin,
because flat timing reads a block's hold some 5 ps worse than the block alone
and the routed design reads a few picoseconds worse than placement.
Before hold repair, every scan input whose driver has other loads gets a
buffer of its own (``flow/lib/hold.tcl``). The resizer repairs hold at the
driver and declines wherever the driver's other loads are short of setup
slack, which left most scan paths unrepaired. The top isolates only the scan
inputs that miss hold with the margin (1,568 of 2,791 on run t14's
placement), since the buffers of the rest crowded the spine junction over the
hub.

Hold on port paths is left out of that repair. The port budgets count from
the register nearest the mean clock arrival, which the constraints choose as
they are read, for the corners that the session loads. Sign-off loads one
corner a session, and with both loaded the register lay 58 ps earlier at SS
than sign-off's on run t19, which put three ``HB4xp67`` cells on the
fragment inputs and cost the top release 1.0's setup margin. After the
stage, ``flow/stages/port_hold.tcl`` repairs hold on port paths alone in a
session of SS, then in one of FF, and a second session of SS shortens
(``HB4xp67`` down to ``HB1xp67``) or removes each hold cell of the FF session
that leaves less than 20 ps of setup at SS. Each session names its
reference register in its log. The routing stage does the same after its
repair, with a full global route in each session. At the top the removal
runs on placement parasitics: after the shortening swaps, ``remove_buffers``
stops with EST-0104 (inconsistent parasitics state) on global-route
parasitics, a new estimate from the global routes or a full global route
before it notwithstanding (record h2_recover_removal). At the routing stage
the session then routes globally again before it reports its timing.

After repair, the top's clock stage locks each ``BUFx8`` and ``BUFx12f`` of
its tree beside an M5 VDD and VSS strap pair, with no other one in the same
gap between pairs in its own row or the rows next to it. The moves follow the
repair's legalization and stay under 5 um. Release 1.0 had placed branch
buffers on their parent's site, and sign-off's worst drop was at two of them
side by side in the hub's column.

Routing and final views
-----------------------

``5_route.tcl`` routes globally with capacity taken off each layer (half of
M2, 30% of M3, 20% above) and repairs setup and hold again on the
global-route parasitics, leaving port hold to the sessions of one corner. A
second session of the stage routes every net globally again from the
repaired database, fills the rows with decap and fillers and routes in
detail. The incremental global route that used to follow the repair loses
count of the tracks on some edges, and on run r12 a count below zero
stopped the stage with GRT-0116 at 27% usage (record g1_incremental_route).
After detailed routing the stage lists the paths from the fragment inputs
with the hold cells on them (``5_route_port_hold_cells.txt``).
The partition routes on M2 to M6 and the top on M2 to M7, with clocks on M4
and above.

The top has a routing stage of its own, ``flow/hussar_aar/route.tcl``. It
routes globally three times and repairs slew and setup after each route,
each time on a full global route rather than an incremental one, and routes
a fourth time in the detailed phase after the port hold sessions. Hold is
left to the port hold sessions and the ECO: on run t24 the rounds' hold
repair added 21 cells in 20 minutes of passes, for 253 endpoints at most
14.7 ps short, most of them scan inputs of the stream's first stage under
its 38 ps uncertainty, and the round limit stopped the stage. The top's port
hold sessions (``flow/hussar_aar/port_hold.tcl``) also repair setup at SS,
since the session of both corners read the scan outputs' budgets 30 ps
better than SS alone.
Incremental routes after repair stopped OpenROAD on earlier runs (EST-0104
after a moved clock pin, GRT-0229 on an edge whose usage wrapped round), and
in one clean build of release 1.0 one rerouted the junction's dirty nets on
one thread for two hours. A full route of the top takes one to two minutes.
Each round is limited to 20 minutes: a shell started beside the session
ends the stage with a message when a round overruns, since a route that
cannot settle cannot be interrupted from Tcl. After each route the stage
reports the port registers' offsets from their clock's mean at SS, whose
global-route estimate came within 9 ps of the routed offsets on run t10. No
clock pin is moved at this stage, because every such move stopped the
following repair with EST-0104 on run t14. The hold delay cells ``HB1xp67``
to ``HB4xp67``, which the kit's dont-use list bars with the rest of the
``xp67`` cells, are offered to repair here and at the clock stage.

The top's routing stage repairs hold into the stream's first stage
(``u_hub.u_stream.place_0``) with a hold uncertainty of 38 ps, 30 ps over the
clock's. Those registers stand at the far end of the tree, where the routed
clock comes later than the global route estimates: on run t19 they were
repaired to the 15 ps margin and read -13.5 ps once routed.

Each stage's output goes through ``tee`` into its log, since OpenROAD
buffers a ``-log`` file and one routing stage's log showed nothing for two
hours.

``5_eco.tcl`` is the timing ECO on the routed database. Its first session
extracts the routed wires and swaps cells for their twins of the other
threshold voltage, which share footprint and pins, so the routing stands. On
the data path of every hold miss within 2 ps each LVT cell becomes RVT where
the setup slack through it stays above 30 ps, and on the path of every setup
miss each RVT cell becomes LVT where the hold slack through it stays above
10 ps, in up to six rounds each. The top sets targets above zero: each path
under +20 ps of hold slack at SS or +6 ps at FF has its LVT cells made RVT
where setup keeps 30 ps, and each path under +20 ps of setup slack has its
RVT cells made LVT where hold keeps 10 ps. Sign-off's extraction reads the
top's fragment-input paths about 5 ps slower than OpenRCX, and these
targets keep release 1.0's sign-off margins (run t15: setup +14.9 ps at SS,
hold +25.3 ps at SS and +5.2 ps at FF, with 323 swaps). The partition's
targets are +6 ps of hold at FF and +14 ps of setup at SS, since flat
timing's worst hold path at FF and worst setup path at SS lay inside a
partition: on r5's routed database they swapped 15 cells to RVT and 17 to
LVT, and took its sign-off from +13.7 to +18.1 ps of setup at SS and from
+1.8 to +3.7 ps of hold at FF (run r7). Where a path's cells are all LVT
already, the setup target can do nothing: on the clean build r6 it left
+3.3 ps. The swaps go to ``5_eco_swaps.txt``, and a
last session applies them to the routed database and writes
``5_eco.odb``, because extraction drops the router's patches from the
database of the session that runs it. Both levels add three sessions of
one corner between them (``flow/stages/5_eco_corner.tcl``), which load that
corner alone and read the parasitics before the constraints, as sign-off
does, and the first session leaves port hold to them. The first SS session
speeds the remaining setup misses with LVT where hold at SS keeps 10 ps and
slows port hold misses at SS. The FF session takes back any of those setup
swaps that leaves hold under the FF target and slows port hold misses at FF,
and the last SS session takes back any FF swap that leaves setup at SS under
the level's target. At the top a session between the first SS session and
the FF one (``flow/stages/5_eco_clear_arcs.tcl``) times the paths through
the reset synchronizers' clear arcs, which no other session sees because
OpenSTA leaves set and clear arcs off: it reads the SS views and the
``func`` constraints, sets the ring reset's bound to ``ring_out_valid``
(``scripts/lib/clear_arcs.tcl``), turns the arcs on, and speeds the paths
through them under the setup target with LVT where hold at SS keeps its
guard. Its swaps join the SS setup swaps, so the FF session takes back any
that leaves hold at FF under its target; on t31 it swapped seven cells and
kept them all. Each session names its reference register in its log,
and ``scripts/reference_check.py`` compares the registers with those in
sign-off's constraints. The ECO adds no cell: detailed routing
of this OpenROAD version reroutes every net of a routed database, not only
the changed ones, and a trial with 958 hold buffers counted 638,797
violations 80% into the first pass. Note that after a swap the first
session's timing of the swapped cell's nets is no longer from the extraction,
so later rounds decide on estimates.

``6_final.tcl`` ties the supply pins of every cell added since the floorplan
and renames each bus bit port (``in_pixel\[0\]``, as synthesis splits them)
to a plain bus bit (``in_pixel[0]``), so that every netlist written from the
database has the RTL's bus ports. ``6_report.tcl`` reads that database in a
second session, because a netlist written in the renaming session still
splits the ports. It writes the netlists and DEF first, because extraction
drops the router's patches, then extracts the wires with the platform's
OpenRCX rules, writes ``6_final.spef`` and reports timing at SS and FF.
``1_ports.tcl`` gives the synthesized netlist the same ports
(``1_synth_ports.v``) for sign-off. The kit has one set of extraction rules, so the same parasitics serve
both corners. ``gds.sh`` streams the DEF with the cells' GDS and, at the top,
the partition's GDS. The kit's fake SRAMs have no layout, so their cells stay
empty.

A level whose routed layout needs a metal-only change names its change
script in the Makefile's ``final_change.<level>``; the final stage then
applies it with the metal-only stage (see Metal-only changes) and the second
session writes the netlists, DEF and SPEF of the changed database. No level
names one now. The top t24 took ``eco/hussar_aar/hold_scan_inputs.tcl``,
spare inverter pairs in front of four scan inputs whose paths ran from a QN
or a scan buffer straight into the SI pin and ended under the hold targets,
which no Vt swap can slow; it names t24's nets and is built at ``81cb4b7``.

Sign-off reads the two SRAM views from ``build/macros/``, which
``make macro-views`` writes from the kit's views without their power groups
(``scripts/macro_views.tcl``). The kit's fake views charge about 5.5 mW an
instance at 1 GHz, and the power check adds the specification's estimate
(3 mW for a 128x64 two-port, 7 mW for a 256x128) on top of the view, so with
the kit's views each SRAM would count both.

Metal-only changes
------------------

A change of function after the base layers are fixed is made on the base's
routed database by rewiring spare cells and cells already there. No cell is
added, removed, resized or moved, the fill stays, and the clock tree, the
pins and the outline are kept. Release 1.3 was made this way on release 1.2,
and release 1.4 is the base of the next such change.

The base
~~~~~~~~

A release's final databases, netlists, DEF, SPEF, GDS and views are the base
of its next change, so they must repeat from the tree. ``make base-sums``
writes their checksums to ``eco/base/release_1.4.sha256``, and ``make
base-check`` runs the synthesis order probe and then compares a build with
them (SPEF and GDS without their time stamps, ``scripts/base_sums.py``).
``make base-archive`` packs each level's synthesis, scan chains and final
database, which no later stage writes from another database, into
``eco/base/release_1.4``. Run the change on a build that passes
``base-check``. Release 1.4's archive left the tree once a build in a later
session, whose synthesis probe showed the other order than the release
build's, matched the checksums (record r16_r17_base_repeat); it stays in
the history at the release commit ``2d54303``.

Release 1.3 is the top of release 1.2's archived databases with the helper
lane change. To build it, check out its release commit ``393709d`` in a
clean clone beside a fresh build folder and run ``make`` there, which
unpacks and checks release 1.2's base before it applies the change.

The change
~~~~~~~~~~

A change script under ``eco/<level>/`` holds the edits, with these commands
of ``flow/stages/eco_metal.tcl``:

.. list-table::
   :header-rows: 1

   * - command
     - edit
   * - ``eco_create_net NAME``
     - a new, empty net
   * - ``eco_untie SPARE PIN``
     - takes a spare's input off its group's tie net
   * - ``eco_connect SPARE PIN NET``
     - connects a free pin of a spare to a net
   * - ``eco_move_sink INST PIN NET``
     - moves an input of any cell to another net
   * - ``eco_reroute NET``, ``eco_reroute_pin INST PIN``
     - reroutes an untouched net, for a pin that the router reports without
       an access point (DRT-1231)
   * - ``eco_expect_net INST PIN NET``
     - no edit: states the net that a pin is on, so that a name that the
       change takes from its base is checked to mean the same object
   * - ``eco_inverter_pair SPARES INST PIN NET PREFIX``
     - checks that the pin is on ``NET``, then puts the inverters
       ``SPARES_inv_1`` and ``_inv_2`` between them, on the new nets
       ``PREFIX_inverted`` and ``PREFIX_restored``

``scripts/scan_hold_change.tcl`` writes a change of inverter pairs in front
of named scan inputs from a routed database, each with the free spare group
nearest its register, for scan paths that run from a QN or a scan buffer
straight into an SI pin and miss hold, which no Vt swap can slow.

Derive the edits by comparing the base netlist's cone with a synthesis of
the changed RTL (``make synth-<level>``), pick spare groups beside the cone
from ``runs/spares/<level>.tsv``, and check each pin in the script against
the net it expects, because the base's gate names come from synthesis. Try
the change first on a scratch copy of the base with
``make eco-trial-<level> CHANGES=... BASE=... OUT=...``.

The stage reads the base's ``6_final.odb`` and runs the change script twice
(``flow/stages/eco_metal_edits.tcl``). The first pass edits nothing: each
command finds its instance, pin and net, and the state it needs (a spare's
input on its tie net, a pin free before it is connected, a new net's name
unused, a pin on the net that ``eco_expect_net`` names), against the base as
the change's earlier commands would leave it. If one command fails, the
stage stops before any edit, so a change written for another layout changes
nothing. The second pass applies the edits inside an
incremental global route and destroys the wires of every touched net. It
times every path through a changed net at SS and FF on global routes and
stops if one keeps less than the settings' margins. The router rewrites the
wires of every net it reads and drops the taper marks of some clock wires,
after which it holds them to the tree's double spacing and reports markers
at the clock pins. So the stage keeps a copy of each clock net's wires, lets
the router see those nets without their rule, and afterwards puts back their
own wires and rule, failing if the router moved one. It fails on any router
marker and on any added, removed, resized or moved cell or changed fill, and
lists every net whose wires changed in ``eco_metal_rerouted.txt``. For a
release, the database then goes through the final report and GDS stages like
any other, into ``build/<level>/``, where sign-off, the own checks and the
hand-off read it. Sign-off's ``[frozen]`` table judges the result against the
base's database (``signoff/<level>_metal_trial.toml`` for a trial), and
``files.synth`` names the synthesis of the changed RTL.
``scripts/eco_paths.tcl`` times the endpoints that the changed nets reach,
one corner a session, on the changed database and on the base.
``make spares-<level>`` marks the used spares in the spare list and reports
the reach of the groups that no change has touched.

Hand-off
--------

``make handoff`` writes the views of both levels for chip integration into
``build/handoff/<level>/``, after ``make signoff``. It reads the final
database of each level and the sign-off run of that level in
``build/signoff/<level>/``, and it stops before any session if a layout or view
file differs from the one that the sign-off run judged, or if an input is
missing. ``scripts/handoff.py`` runs the OpenROAD sessions two at a time, one
thread each, and takes about half an hour.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``, ``<level>.lef``
     - layout, and the abstract with its pins, obstructions and supply pins
   * - ``lib/<level>_<corner>.lib``
     - timing models at SS, TT and FF. The partition's are the views that the
       top reads. The top's are written from its final database with the
       sign-off parasitics, one corner a session, by
       ``scripts/handoff/top_views.tcl``
   * - ``netlist/<level>.v``, ``<level>_pg.v``
     - the final netlist, and the one with supply connections for LVS
   * - ``spef/<level>_<corner>.spef``
     - the parasitics of the sign-off run
   * - ``sdc/<mode>_<corner>.sdc``
     - each mode's constraints with the sourced files inlined and the
       reference register of the port budgets written in, one file a corner
   * - ``timing/``, ``timing_summary.rst``
     - worst paths of every clock and interface, and setup and hold summaries
       for every mode and corner
   * - ``ir/``, ``ir_summary.rst``, ``ir_drop_<net>.png``
     - static drop at 1.25 times the workload power, the worst instances, the
       drop maps and, at the top, the sum over both levels
   * - ``activity/``
     - the workload run's activity that the power and IR figures rest on
   * - ``MANIFEST.rst``, ``SHA256SUMS``
     - every file with its purpose, corner or mode and source, the commit and
       the sign-off verdict

The manifests, summaries and drop maps are the files to keep in
``runs/handoff/<level>/``; the rest is built.

Maps
----

``make maps-<level>`` draws the placement density, the routing congestion
after global routing and the static IR drop on VDD and VSS at the power virus
of one database (``MAP_STAGE=3_place``, ``5_1_grt`` or ``6_final``), each with
a legend, into ``build/<level>/maps_<stage>/``. Its ``maps.txt`` lists the
worst bins of each map. The IR assumptions are those of ``make ir``, shared in
``scripts/lib/ir.tcl``.
