# hussar-aar

hussar-aar is the edge-antialiasing tile resolver of a GPU shader cluster. It
takes four 128-bit fragments a cycle, keeps up to four surfaces for every
pixel of a 32x32 tile, and at tile end blends each pixel front to back into
one color that it streams out on AXI4-Stream. It is built on ASAP7 at
1.0 GHz as four identical hardened resolve partitions (`aar_partition`,
eight 128x64 register files each) and a top (`hussar_aar`) with the
crossbar, the spine, two 256x128 tile buffers, the stream output and an
8-bit register ring, 34 SRAMs in all.

![hussar_aar after routing](runs/pictures/hussar_aar_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
user's view of the ports and registers [doc/interface.rst](doc/interface.rst),
the floorplan [doc/floorplan.rst](doc/floorplan.rst), the flow
[doc/flow.rst](doc/flow.rst) and the review table
[doc/design_review.rst](doc/design_review.rst).

## Status

**What main builds: release 1.4's design on a layout that repeats in any
environment, not signed off.** The partition r22 and the top t33 are built
by `make` at `883b37c` from the 1.3 RTL, with release 1.4's netlists and
the partition's scan chains; the top's chains follow its new placement. Two faults made a build follow the environment that make ran
in (record x1_environment_repeat). The placement and clock stages called
`optimize_mirroring`, whose result follows the process's heap, and neither
stage calls it now. The top's final stage applied a metal-only change that
named nets of one routed top (t24), and the metal-only stage edited before
it had found every object. It now checks the whole change first and stops
before any edit, and no level takes a change. A clean clone with an empty
build folder built both levels again with a 1,000-character variable in
make's environment and the C library's thread cache off. Its partition
(r23) is r22 in all 35 databases, netlists, views, lists and scan chain
files, byte for byte, and in SPEF and GDS once their time stamps are set
aside, and its top (t34) is t33 in all 28 stage files and in SPEF and GDS
the same way. `make base-check`'s comparison (`scripts/base_sums.py check`)
finds all 25 files of `eco/base/r22_t33.sha256` the same in that clone.
In that clone, beside the locked limits, the partition's `signoff run
--release` (s74) gave SIGNOFF PASS. The top's was stopped before its end,
and the clone's own checks did not run. `make env-repeat` runs the placement and clock
stages of both levels again in two such environments and fails on any
difference. With `81cb4b7`'s flow it failed on release 1.4's partition
clock stage, and on this flow it passes at both levels.

Sign-off gives SIGNOFF PASS on the partition (s71 and s72 on r22: setup
at SS +16.3 ps, hold +25.3 ps at SS and +9.2 ps at FF) and fails the top on
one pin's slew (s73 on t33: `rebuffer6218/A` at 0.361 ns against 0.32 ns,
in every mode and corner, on a 203 um wire along the north edge). Every
other top check passes: setup at SS +13.9 ps, hold +24.8 ps at SS and
+5.5 ps at FF, 148.39 mW. The slew items now stand in `signoff/pending`,
where a run reads the check as OPEN (`--only electrical` on t33), and the
design is not signed off. Flat timing reads "Every check is met" (setup +13.9 ps at
SS, hold +24.8 ps at SS and +5.5 ps at FF; through the clear arcs +67.3 ps
to `frag_ready` at SS). Of the project's own checks, all pass on r22 and
t33 but `measure-aar_partition`, which fails on the utilization miss
(54.6% against 54% within half a point), so `make signoff` exits non-zero
while that miss stands. The top's spares are all free again, since no
change uses them. `eco/base/r22_t33.sha256` holds the checksums of the
layout's final files, and `runs/handoff/` the hand-off summaries written
from s72 and s73. `.ci/run` passed, 21 of 21 steps, on a clean clone of `ee8e3b6` with HOME
unset; later commits change documents and `signoff/pending` only.

**Metal-only changes checked before any edit.** The metal-only stage runs a
change script twice (`flow/stages/eco_metal_edits.tcl`). The first pass
edits nothing. Each command must find its instance, pin and net and the
state it needs, against the base as the change's earlier commands leave
it, and `eco_expect_net` checks that a net a change names is still on the
pin the change was written for. If one command fails, the stage stops
before any edit. CI runs the check pass on a small block of kit cells,
where ten changes that do not fit stop before any edit and one that fits
is made, and shows the test failing with the check pass or the net check
taken out. t24's change (`eco/hussar_aar/hold_scan_inputs.tcl`) passes its
check on t32's routed database, which has t24's names, and stops on t33's
at its first pair, before any edit (`make eco-trial-hussar_aar`). It is built at `81cb4b7`. `scripts/scan_hold_change.tcl`
writes such a change for named scan inputs from a routed database.

**The reset paths through clear arcs.** The reset ports reach `frag_ready`,
`m_axis_tvalid` and `ring_out_valid` only through a reset synchronizer
flop's clear arc, which OpenSTA leaves off in the flow and in sign-off
(record k1_reset_clear_arcs). `make flat-timing` turns the arcs on in
`func` and `shift`, where the reset ports are asynchronous, and times the
three paths at SS and FF against their bounds: `rst_n`'s in the SDC, one
core period counting the ports' output budgets, and `ring_rst_n`'s, one
core period after its 4.0 ns output budget. The ring reset's bound is set
by `scripts/lib/clear_arcs.tcl`, because in the SDC it would match no path
where the arcs are off, which sign-off's exceptions check fails. The check
fails when a path is not found or misses, and with the arcs left off
(`CLEAR_ARCS=off`) it fails with "no path from rst_n to frag_ready". The
SDC bounds the two reset ports in `func` and `shift` only, since in
`capture` the input delay counts from the reference register's clock
arrival and the tester holds the reset ports still. The top's routed ECO
has a session that speeds paths through clear arcs by Vt swaps, with the
arcs on. On t33 the flat check reads +67.3 ps to `frag_ready`, +100.7 ps
to `m_axis_tvalid` and +606.8 ps to `ring_out_valid` at SS.

**Hold against sign-off's reference register.** The port budgets count from
the register nearest the mean clock arrival, chosen for the corners that a
session loads. The clock, routing and ECO stages repair port hold in
sessions of SS alone and FF alone. A session at SS afterwards shortens or
removes the FF session's hold cells, and takes back its swaps, where they
leave too little setup at SS. The top's second SS session removes hold
cells on placement parasitics and, at the routing stage, routes globally
again after a change, because on global-route parasitics `remove_buffers`
stops with EST-0104 once a shorter hold cell has been tried (record
h2_recover_removal). At both levels the ECO's reference registers are
sign-off's at both corners (`make reference-check-<level>`). The routed
ECO's clock gate step tries as LVT every clock gate whose enable is under
the level's setup target, since the data swaps cannot speed an enable path
that is LVT already. On r21 one gate's enable held the partition at
+10.1 ps against its +14.0 ps target, and on r22 the swap gives +16.3 ps.

**Synthesis that repeats.** Release 1.2's partition netlist took one of two
forms, one a session. The cause is Yosys's `splitnets`, which adds wires in
the order of their heap addresses, and the heap layout follows the process's
environment. `sort` after each `splitnets` removes it. Both levels'
netlists came out byte-identical in six environments, and their checksums
are in `flow/netlists.sha256`. CI synthesizes both levels into a folder of
their own on every landing, with the default heap and with the C library's
thread cache off, and fails on a netlist with two ports' drivers exchanged.
`make synth-probe` states the session's order (record y1_synthesis_order).

**Routing that does not depend on cell order.** r12's GRT-0116 came from the
incremental global route after repair, which took the track count of seven
M4 edges below zero at 27% usage (`runs/pictures/r12_congestion.png`). The
routing stage routes every net again after its repair. Release 1.4's
partition and two scripted variants of its netlist (the `scan_out` drivers
exchanged, the instances shuffled) routed with no overflow and no marker
and ended within 1.1 ps of each other (r13 to r15). The variants were not
routed again on this flow.

**The missed targets.** Beyond the top's slew pin, two targets of release
1.4 are missed by small amounts, as they were by release 1.4: the
partition's utilization (54.56% against 54% within half a point) and its
VDD drop at the workload (0.207%, 0.055 points over release 1.3's 0.152%
where 0.05 is allowed). Trial a7 met both and the partition's setup target
(record a5_a7_t26_t29_missed_targets) with HB hold cells offered to repair,
SRAM clock buffers set back from their pins and the clock stage's
capture-register delay reaching clock gates. It is a recipe for a later
base and is not in this flow. The partition's control mutants read 18 of
20 caught (survivors 101 and 104), against 19 of 20 in release 1.4's runs.
The mutants run on the RTL, which did not change, and CI's run at
`b51c5bc` drew the same two survivors. No test was added for them.

### Targets

The 1.4 column is release 1.4 (partition r13, top t25) with its sign-off
runs s53 to s58, and the column of this layout is r22 and t33 with s71 to
s73, own checks and hand-off at `883b37c` (the trials' figures in
parentheses come from record a5_a7_t26_t29_missed_targets).

| target | 1.4 | r22, t33 | |
|---|---|---|---|
| SIGNOFF PASS in `func`, `shift` and `capture` | partition s53, s54, s58; top s56, s57 | partition s71, s72; top s73 FAIL on one slew pin (0.361 ns against 0.32 ns), now pending | top missed |
| setup at SS: top at least +10.8 ps, flat +11.0 ps, partition +14.0 ps; non-negative everywhere | +19.9, +17.8, +17.8 ps | +13.9, +13.9, +16.3 ps (r21 before the clock gate step: +10.1 ps) | met |
| hold at SS at least +15 ps and at FF at least +4.0 ps, each level and flat | top +15.4, +4.5; flat +15.4, +4.2; partition +27.3, +10.2 ps | top +24.8, +5.5; flat +24.8, +5.5; partition +25.3, +9.2 ps | met |
| port register skew within 50 ps, clock-pin slew within 60 ps | top 28.7, 44.2 ps; partition 31.6, 55.4 ps | top 44.6 ps in `func`, 43.7 ps; partition 31.4, 56.5 ps | met |
| static IR at the workload no worse than release 1.3 (top 0.949%, 0.797%; partition 0.152%, 0.187%) by more than 0.05 points a rail | top 0.952%, 0.800%; partition 0.208%, 0.187% | top 0.952%, 0.800%; partition 0.207%, 0.186% (trials a5 to a7: VDD 0.140% to 0.148%) | partition VDD missed (+0.055 points) |
| 3% at 1.25 times the workload | 1.448% VDD, 1.231% VSS | 1.448% VDD (partition 0.259% + top 1.189%), 1.231% VSS (0.233% + 0.998%) (`make handoff` from s72 and s73) | met |
| spares at least 1% of the logic, all free, worst reach 15 um (partition), 20 um (top) | partition 546 in 42 groups, 1.89%, all free, 14.0 um; top 767 in 59 groups, 5.22%, 8 used | partition 546 in 42 groups, 1.89%, all free, 14.0 um; top 754 in 58 groups, 5.14%, all free, 18.5 um | met |
| decap as release 1.2's plan | 23,575 cells, 69.3 pF; 37,137 cells, 163.3 pF | 23,571 cells, 69.3 pF; 37,139 cells, 163.3 pF | met |
| utilization 54% within half a point; die area within the goals; channels at most 12 um; pins unchanged | 54.55%; 11,421 and 63,816 um2 | 54.56%; 11,421 and 63,816 um2; channels and pins as documented (`make measure-<level>`) (trials a5 to a7: 53.99% to 54.04%) | utilization missed (+0.06 points) |
| mutants at least 27 of 30 and 19 of 20, coverage at its limits | 27/30, 19/20 both levels | top 27/30, 19/20; partition 27/30, 18/20 (the same in CI at `b51c5bc`); lines 99.6% and 99.8% | partition control missed |
| own checks: flat timing, scan shift, four-state, test enable, `make bist-sim`, `make helper-lanes-sim` | pass | flat timing 0 misses; scan shift, four-state and test enable pass at both levels; `bist-sim` PASS; `helper-lanes-sim` PASS | met |
| the layout repeats in other environments | r16 and r17 repeated the base, r20 did not | r23 and t34, built in a clean clone with a 1,000-character variable and the thread cache off, are r22 and t33 in every stage file, and match all 25 base checksums; `make env-repeat` passes at both levels and fails on `81cb4b7`'s flow | met |
| base checksums committed | `eco/base/release_1.4.sha256` | `eco/base/r22_t33.sha256` | met |
| synthesis repeats; netlist checksums and CI check | byte-identical under six environments | unchanged netlists (`flow/netlists.sha256`), CI's synthesis steps pass | met |
| metal-only trial on each level's new base | partition e10, top e12 | not run on r22 and t33 | not run |

### Open items

Beyond the pending rows, these are weaknesses and gaps that no sign-off
check fails on:

- `make env-repeat` repeats the placement and clock stages of both levels
  in other environments, not the routing, ECO and final stages. Those
  matched byte for byte at both levels between the two builds of record
  x1_environment_repeat, in different environments, but no make target
  repeats them, since a repeat takes as long as a build.
- The routed ECO's Vt swaps cannot speed an all-LVT path, and the clock
  stage's capture-register delay leaves clock gates out (trials a5 and a6,
  record a5_a7_t26_t29_missed_targets), so a clock gate's enable limits the
  partition's setup. The ECO tries such gates as LVT (r22). The top's stream first stage has
  one input buffer on both its worst setup path and its worst hold path at
  FF, so a swap there cannot serve both (trials t26 and t29).
- The top's port hold sessions run a script of their own
  (`flow/hussar_aar/port_hold.tcl`), which adds a setup repair at SS,
  removes hold cells on placement parasitics and routes globally again
  after a change at the routing stage. The partition's script has none of
  the three. It swaps no cell before a removal, since its hold cells are
  buffers, and a removal without swaps ran on global-route parasitics
  (record h2_recover_removal). The two are not yet one script.
- The top's routing rounds start a watchdog shell whose `sleep` outlives
  the round's `kill`, so the routing stage's global phase waits up to
  20 minutes for it after its last round (8 minutes were lost on t24, 14
  on t30, 13 on t32 and 7 on t33 until the sleeps were ended by hand).
  Trial t26's routing script kills the sleep with its shell
  (`runs/records/trials_1_4/t26.patch`); the flow does not.
- Release 1.4's top t24 has 680 hold cells on the fragment inputs, from its SS port
  hold sessions, 577 at the clock stage and 103 at the routing stage, and
  none from FF. The clock stage's SS session timed them against
  `u_hub.u_stream.place_2[14]_reg` and read -87.8 ps before its repair;
  the routed top, timed one corner a session (`make
  port-paths-hussar_aar`), reads at least +78.6 ps at SS and +21.8 ps at
  FF on those paths. Why the clock stage's estimate lies so far from the
  routed one on these paths was not traced.
- The partition's routing-stage list of fragment-input paths names the
  ports by object handle, because the partition's constraints reuse the
  variable that holds their patterns.
- The metal-only stage's detailed routing passes over the whole die, and
  the clock nets keep their wires because the stage hides their rule from
  the router, so new wires keep only the default spacing from clock wires
  (release 1.3, record e5_e8_t23).
- The metal-only stage's detailed route can stop with DRT-1231 on a pin of
  a net that no edit touched (trial e11 on `place_0[111]_reg/SE`). The base
  holds an access point on every signal pin, and the router's own pin
  access finds them again (record e10_metal_trials_1_4), so the stop comes
  from the router's ECO pass; a change script reroutes such a net with
  `eco_reroute_pin`, as t24's hold change does.
- The flow's repairs before the routed ECO run with OpenSTA's set and
  clear arcs off, so they do not see the reset ports' paths through the
  synchronizers' clear arcs; only the ECO's session speeds them, by Vt
  swaps, which cannot help a path that is all LVT. The ring reset's bound
  to `ring_out_valid` lives in `scripts/lib/clear_arcs.tcl`, not in the SDC
  or the hand-off SDC, because sign-off's exceptions check fails a bound
  that matches no path with the arcs off.
- The top's port budgets count from the register nearest the mean clock
  arrival, which a fraction of a picosecond can move.
- The decap's capacitance and leakage are simulated, not from a Liberty, and
  sign-off's power counts no decap.
- The memory test and the helper-lane run on the whole netlist run without
  delays (record b1).
- A core reset pulse that spans no clock edge makes every later tile stream
  one word late until a full reset, and a short core reset that the ring
  misses leaves the configuration at 0. Both are below the specified minimum
  and are stated in the specification.

### RTL freeze

The RTL is frozen. Since the freeze it changed twice: for the test controls
of the design review's rows T1 to T7, and for release 1.3, whose crossbar
takes a lane of coverage 33 to 63 as coverage 0. That change came from the
shader cluster after the base layers were fixed, so the layout takes it by
metal only and the RTL stays the design's reference (rows E1 to E5).
Release 1.4 changes no RTL: its netlists come from the 1.3 RTL through a
synthesis script that sorts the design after each `splitnets`. The
partition's die is 117.504 x 97.2 um (11,421 um2); the top's is
560.088 x 113.94 um (63,816 um2), with the four partitions, two tile
buffers and the hub's logic.

## Tools

The project needs, installed on the machine: OpenROAD, Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, which
is read in place. Sign-off is the machine's `signoff` command, configured in
`signoff/`. The project writes no copy of its checks.

## Use

Build into `build/`, which you can make a link to a cache folder:

    make synth-probe      # the session's synthesis order probe, for the build record
    make final            # both levels' build/<level>/6_final.*
    make signoff          # the sign-off command and the project's own checks
    make base-check       # the probe, then the final files against eco/base/r22_t33.sha256
    make env-repeat       # the placement and clock stages again in two other environments
    make pictures         # runs/pictures/<level>_place.png and _final.png
    make check-floorplan-aar_partition

`make final` builds the partition, its views and then the top from this
tree's RTL through every stage. `make synth-check-<level>` synthesizes a
level into a folder of its own and compares its netlist with
`flow/netlists.sha256`; `make synth-sums`, `make base-sums` and `make
base-archive` write the checksums and the archive after a change of the RTL
or the flow. [doc/flow.rst](doc/flow.rst), section Metal-only changes, says
how a later change is made on this base: a change script under
`eco/<level>/`, tried first with `make eco-trial-<level> CHANGES=... BASE=...
OUT=...` on a scratch copy, and `signoff/<level>_metal_trial.toml` for its
`[frozen]` check. Release 1.3 is built at its own commit `393709d`, where
`make final` unpacks and checks release 1.2's archived base before it
applies the helper-lane change. Release 1.4 is built at `2d54303`, and its
final files' checksums are in `eco/base/release_1.4.sha256`. At `81cb4b7`
make builds release 1.4's partition and the top t31, release 1.4's top with
seven reset-path cells swapped to LVT and t24's hold change.

`make signoff` runs `signoff run` on the partition and then the top, and
then `make own-checks`, the project's own scripts on the final netlists and
databases. `own-checks` runs every one of them, whether or not one before
it failed, then fails if any did and names them; each script's own output
gives the figures of its misses. While the partition's utilization miss
stands, `measure-aar_partition` fails and so `make signoff` exits non-zero.

| target | script | checks |
|---|---|---|
| `flat-timing` | `scripts/flat_timing.sh` | setup at SS, hold at SS and FF, func, shift and capture, `scan_en` into every SE pin, top and partitions flat in sta; then, with OpenSTA's set and clear arcs turned on, the reset ports through their synchronizers' clear arcs to `frag_ready`, `m_axis_tvalid` and `ring_out_valid` against their bounds, and every other constrained path through a set or clear arc; fails when such a path is not found or misses (`CLEAR_ARCS=off` leaves the arcs off, and it then fails) |
| `scan-sim-<level>` | `scripts/scan_shift.py` | a pattern through every chain, then a capture with `test_mode` high and one with each reset port asserted |
| `four-state-<level>` | `scripts/four_state.py` | no control output unknown after reset, RTL and netlist, Icarus |
| `measure-<level>` | `scripts/measure.tcl` | utilization, channels, SLVT share, port sides |
| `check-test-enable-<level>` | `scripts/check_test_enable.py` | every clock gate's and scan flop's SE from `scan_en`, no `test_mode` at the partition |
| `spares-<level>` | `scripts/spare_cells.tcl` | every spare group whole, free spares tied and open, used ones fully wired, spares at least 1% of the logic cells; every logic cell within 20 um of a whole group while no spare is used, and the reach of the untouched groups reported after a change; writes the spare list `runs/spares/<level>.tsv` with each spare's use |
| `decap-<level>` | `scripts/decap_report.tcl` | decap count, capacitance and leakage per corner, decap share of the fill near the hot spots |
| `env-repeat` | `scripts/env_repeat.sh` | the placement and clock stages of both levels run again from the build's own inputs in two scratch trees, one with a 1,000-character variable added to the environment and one with the C library's thread cache off, and every database and hold-cell list they write the same as the build's, byte for byte; both levels side by side, about half an hour |

`make reference-check-<level>` compares the ECO's port-budget reference
registers with those of the level's sign-off run, and `make
port-paths-<level>` lists the fragment inputs' paths with their hold cells
and times them and the stream's first stage, one corner a session.

Outside `make signoff`, `make bist-sim` runs the memory test of all 34 macros
from the ring on the final netlists with fault cases, `make helper-lanes-sim`
runs the bench's `helper_lanes` run on both levels' final netlists
(Verilator, zero delay), `make handoff` writes the hand-off views of both
levels after sign-off, and `make maps-<level>` draws density, congestion and
IR maps. `scripts/eco_paths.tcl` times the endpoints that a change's nets
reach, one corner a session.

Each script prints its progress and fails when it cannot run.

The test command, which CI runs, is

    make ci

It synthesizes both levels into folders of their own and compares their
netlists with the committed checksums (and fails on a netlist with two
ports' drivers exchanged), and runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels (the top's bench runs include `helper_lanes`), the partition through placement with `signoff run --early`
and the floorplan check (and shows that check failing on a deliberately
broken database and on a spare flop wired into the logic), the partition's unit bench from zeros, ones and random
starts, the clear-arc procedures of the flat timing on a small reset
synchronizer (met with the arcs on, failed with them off and under a bound
that the path misses), the metal-only stage's check pass on a small block of
kit cells (`tests/eco_metal/check.tcl`: changes that do not fit it stop
before any edit, one that fits is made, and the test fails with the check
pass or the net check taken out), and the top's synthesis with `signoff run --early` on its netlist.
