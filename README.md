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

**What main builds now: release 1.4 with the reset paths through clear
arcs timed and sped.** The top's second SS port hold session
(`flow/hussar_aar/port_hold.tcl`) removes the FF session's hold cells on
placement parasitics and, at the routing stage, routes globally again after
any change, because on global-route parasitics `remove_buffers` stops with
EST-0104 (inconsistent parasitics state) once a shorter hold cell has been
tried, even after a new estimate or a full global route (record
h2_recover_removal). `runs/records/h2_recover_trial.sh` forces the step on
a routed level: on t32 the script of `3185edf` stops with EST-0104 and this
one removes 2 of 20 cells (on all 117 at a 40 ps floor, shortens 2 and
removes 2); on r19 the old one stops and this one shortens 10 and removes
3. In the builds of records h1 and h2 the top's routing-stage FF session adds no hold
cell, so the step has nothing to do; a build in another environment can
give another partition (open items) and reach it. Figures: `make signoff`
from an empty build folder with `776d359`'s flow built partition r19, whose
16 base files are release 1.4's, and top t32, which is t31 byte for byte;
sign-off gives SIGNOFF PASS at both levels (s68 on r19, s69 on t32: setup
at SS +19.9 ps, hold +4.5 ps at FF, 148.36 mW at the top), and flat timing
reads "Every check is met". `make signoff` runs the project's own checks
through `make own-checks`, which runs every one and then fails, naming
those that failed. On r19 and t32 only `measure-aar_partition` fails, on
release 1.4's utilization miss (54.5% against 54% within half a point), so
`make signoff` exits non-zero while that miss stands. `.ci/run` passed, 18
of 18 steps, on clean clones of `776d359` and `012ecbe` with HOME unset;
later commits change the README only.

**The reset paths through clear arcs.** The reset ports reach `frag_ready`,
`m_axis_tvalid` and `ring_out_valid` only through a reset synchronizer
flop's clear arc, which OpenSTA leaves off in the flow and in sign-off, so
no check had timed those paths, and the SDC's bound on the first two matched
none (record k1_reset_clear_arcs). `make flat-timing` now turns the arcs on
in `func` and `shift`, where the reset ports are asynchronous, and times
the three paths at SS and FF against their bounds: `rst_n`'s in the SDC, one
core period counting the ports' output budgets, and `ring_rst_n`'s, one core
period after its 4.0 ns output budget, set by `scripts/lib/clear_arcs.tcl`
because in the SDC it would match no path where the arcs are off, which
sign-off's exceptions check fails (trial s67). It fails
when a path is not found or misses, and with the arcs left off
(`CLEAR_ARCS=off`) it fails with "no path from rst_n to frag_ready". On
release 1.4's layout, built again here from an empty folder (partition r18,
top t30, at `778112a`, all 25 base files the same as release 1.4's),
`rst_n` missed its bound at SS by 37.3 ps to `frag_ready` and 18.7 ps to
`m_axis_tvalid`; in `capture` the bound's port half could not be met by any
layout, since there the input delay counts from the reference register's
clock arrival, and the tester holds the reset ports still in `capture`.
So the SDC now bounds the two ports only in `func` and `shift`, and the
top's routed ECO has a session that speeds paths through clear arcs by Vt
swaps, with the arcs on. Top t31 (at `7828adc`) is t30 with seven cells on
those paths swapped to LVT, the same up to its routed database; the
partition is release 1.4's. On t31 the flat check reads +44.4 ps to
`frag_ready`, +81.1 ps to `m_axis_tvalid` and +586.9 ps to
`ring_out_valid` at SS, and flat setup and hold are unchanged (+17.8 ps at
SS, +15.4 ps and +4.2 ps). Sign-off
gives SIGNOFF PASS at both levels: s64 on the partition (r18, at
`778112a`) and s66 on t31 (at `7828adc`), with setup at SS +19.9 ps and
hold +4.5 ps at FF as on t25, and its exceptions check passing on the new
SDC. These are plain runs, not `--record` or `--release`, and no release
is made from t31. Through those swaps t31's six final files differ from
release 1.4's checksums, and `make base-check` on main's build fails on them, as
it must; release 1.4's base, for metal-only changes, is built at `2d54303`.
The top's own checks of `make signoff` (measure, spares, decap, test
enable, four-state, scan shift) passed on t31; the partition's were not run
again, since r18 is r13 byte for byte. `make handoff` from s64 and s66
wrote t31's hand-off (summaries in `runs/handoff/`), with IR at 1.25 times
the workload 1.448% VDD and 1.231% VSS, as release 1.4's. `.ci/run` passed,
18 of 18 steps, on clean clones of `8e4fed5` and `a84b0a1` with HOME
unset; later commits change the README only. The
excerpts are in `runs/excerpts/k1_reset_clear_arcs.txt`.

**Release 1.4: a new base built from the 1.3 RTL.** Both levels are built
again by make from the 1.3 RTL, with no archive and no change on top, as the
base of the next metal-only change. The function, ports, outline, pins,
channels, grid and test structures are release 1.3's, and the RTL did not
change. Both levels give SIGNOFF PASS in `func`, `shift` and `capture`
(`signoff run --release`: s58 for the partition and s57 for the top, at the
release commit `2d54303`). The partition's spares are all free, the top's
but the eight of its hold change, and the top's `[frozen]` table left with
the 1.3 change. Three causes found in release 1.3 are removed: synthesis
that followed the process's heap layout (record y1_synthesis_order), a
global route after repair that could stop on tracks it had miscounted
(record g1_incremental_route), and hold repair on port paths timed against
the wrong register (record h1_port_hold).

**The base built again.** In the following session two clean clones with
empty build folders built release 1.4 again by `make synth-probe` and
`make final abstract` (record r16_r17_base_repeat). In r17 and t28, whose
make ran with a 300-character variable added to its environment, the probe
showed r12's order, the other order than the release build's make; in r16
and t27, from a plain shell, r10's. `make base-check` found all 25 files
of `eco/base/release_1.4.sha256` the same in both, byte for byte. Each of the 31
databases that the stages of both levels write matched the release build's,
but for r17's first clock-stage database. The partition's `optimize_mirroring` does follow
the process's heap, as the release record said, but the next legalization
sets most of what it mirrors back: r17's first clock-stage database
differed from r13's in two cells' orientation, and its second was r13's.
Release 1.4's archive has therefore left the tree (it stays in the history
at `2d54303`), and its checksums stay. The step can still break a repeat
(r15, release 1.4's run on the shuffled netlist, kept a difference of four cells), so the next
base should drop it from the clock stage.

**The missed targets.** Three targets are missed by release 1.4 by small
amounts: the partition's utilization (54.55% against 54% within half a
point), its VDD drop at the workload (0.208%, 0.056 points over release
1.3's 0.152% where 0.05 is allowed), and free spares at the top, eight of
which serve the hold change. Each had further attempts as trials on scratch
copies of the release build (record a5_a7_t26_t29_missed_targets), which
are not release 1.4 and do not change its base. In the partition the VDD drop came from the two
clock buffers of one register file, which the legalizer stacked on one rail
at the rows' end, and the area from 3,789 `BUFx2` hold cells, since the
kit's dont-use list bars the HB hold cells. Setting each SRAM clock buffer
2.7 um back from its pin and two rows from its twin, and offering the HB
cells to hold repair, brought utilization to 53.99 to 54.04% and the VDD
drop to 0.140 to 0.148% (trials a5 to a7); a5 and a6 then missed setup at
SS on one clock gate's enable path (+10.4 and +10.3 ps against +14.0),
which a7 mended by letting the clock stage's capture-register delay reach
clock gates (+21.4 ps). a7 meets every partition target in the checks that
its sign-off run made, and is the recipe for the next base, not a release:
it was not built from an empty folder, nor a top on it. At the top, a hold
cell on each scan input short of hold at the routing stage kept every
spare free (t26), but moved the worst hold at FF to `m_axis_tready` into
the stream's first stage (+1.4 ps against +4.0), whose input buffer also
carries the worst setup path at SS, so the ECO's swaps could not serve both
(t26, t29). So release 1.4 keeps its three misses, each after three or
more attempts, and the pending rows give the best figures.

**Synthesis that repeats.** Release 1.2's partition netlist took one of two
forms, one a session. The cause is Yosys's `splitnets`, which adds wires in
the order of their heap addresses, and the heap layout follows the process's
environment: in one shell the probe gave r12's form, and with three of
make's variables set r10's. `sort` after each `splitnets` removes it. Both
levels' 1.4 netlists came out byte-identical in six environments, those of
both probe orders among them, and their checksums are in
`flow/netlists.sha256`. CI synthesizes both levels into a folder of their
own on every landing, with the default heap and with the C library's thread
cache off, and fails on a netlist with two ports' drivers exchanged.
`make synth-probe` states the session's order: the release build's make gave r10's order and a plain shell r12's; in the following session make gave r10's, make with a 300-character variable added r12's, and with 1,000 characters a third netlist.

**Routing that does not depend on cell order.** r12's GRT-0116 came from the
incremental global route after repair, which took the track count of seven
M4 edges below zero at 27% usage (`runs/pictures/r12_congestion.png`). The
routing stage now routes every net again after its repair. The 1.4
partition and two scripted variants of its netlist (the `scan_out` drivers
exchanged, the instances shuffled) routed with no overflow and no marker
and ended within 1.1 ps of each other (r13 to r15).

**Hold against sign-off's reference register.** The port budgets count from
the register nearest the mean clock arrival, chosen for the corners that a
session loads. The clock, routing and ECO stages now repair port hold in
sessions of SS alone and FF alone, and a session at SS afterwards shortens
or removes the FF session's hold cells, and takes back its swaps, where they
leave too little setup at SS. The top's setup at SS rose from +6.3 to +19.9 ps and
flat from +6.3 to +17.8 ps. At both levels the ECO's reference registers are
sign-off's at both corners (`make reference-check-<level>`). The fragment
inputs still carry hold cells, 680 on 596 paths against 898 on t23. Without
hold repair in the top's routing rounds, which ran past their time limit,
four scan paths of the routed top (t24) missed the hold targets, down to
-6.8 ps at FF. The top's final stage now puts spare inverter pairs in front
of those four scan inputs by a metal-only change (t25).

**How release 1.4 was built.** A clean clone with an empty build folder
(`/work/rel25`) ran `make synth-probe` and then `make final abstract` from
`915d6a8`. Flow fixes found on the way were committed and pulled into the
clone, and make rebuilt only the stages whose inputs changed: the
partition's clock stage twice (`fc9cd2d`, `b3f47fa`, a stale-path crash and
a stronger capture-register delay), the top's clock stage twice (`1c78b32`,
EST-0104 in its port hold session), its routing stage once (`98116db`, the
rounds' hold repair past its time limit) and its final stage once
(`4d2040c`, the hold change of t25). Partition r13 and top t25 are the
result. The release commit `2d54303` adds the sign-off figures of s53 and
s56 and the base's checksums and archive, and changes no stage input.
Sign-off runs s54, s57 and s58 (`--release`) ran in that clone beside the
locked limits. Later commits change only documents, excerpts and hand-off
summaries. The repository holds no tag: the release is named by its commit.
`.ci/run` passed, 15 of 15 steps, on clean clones of `4cad225`, `581bee8`,
`1b3471b` and `1e259a7` with an empty HOME; the commits after `1e259a7`
change documents and records only.

### Release 1.4 targets

Against release 1.3 (partition r10, top t23; sign-off s51 and s52). The 1.4
partition column is r13 with sign-off s53 (`--record`), s54 and s58
(`--release`); the top column is t25 (t24 with the hold change) with sign-off s56 (`--record`) and s57 (`--release`).
The base's repeat comes from r16, r17, t27 and t28, built at `6ca17cc` in
the following session, and the trials' figures in parentheses from their
`--only` sign-off runs s59 to s63 (record a5_a7_t26_t29_missed_targets).

| target | 1.3 | 1.4 | |
|---|---|---|---|
| SIGNOFF PASS in `func`, `shift` and `capture`; `--release` beside the lock, from an empty build folder in a clean clone | s51, s52 | partition s53, s54, s58; top s56, s57 | met |
| setup at SS: top at least +10.8 ps, flat +11.0 ps, partition +14.0 ps; non-negative everywhere | +6.3, +6.3, +16.6 ps | +19.9, +17.8, +17.8 ps | met |
| hold at SS at least +15 ps and at FF at least +4.0 ps, each level and flat | top +23.1, +7.7; flat +23.1, +5.1; partition +19.1, +4.0 ps | top +15.4, +4.5; flat +15.4, +4.2; partition +27.3, +10.2 ps | met |
| port register skew within 50 ps, clock-pin slew within 60 ps | top 45.8, 42.5 ps; partition 42.3, 38.2 ps | top 28.7, 44.2 ps; partition 31.6, 55.4 ps | met |
| static IR at the workload no worse than 1.3 by more than 0.05 points a rail | top 0.949%, 0.797%; partition 0.152%, 0.187% | top 0.952%, 0.800%; partition 0.208%, 0.187% (trials a5, a6, a7, not released: VDD 0.140%, 0.140%, 0.148%; VSS 0.152%, 0.151%, 0.152%) | partition VDD missed (+0.056 points); met in trial a7 |
| 3% at 1.25 times the workload | 1.375%, 1.228% | 1.448% VDD (partition 0.259% + top 1.189%), 1.231% VSS (0.233% + 0.998%) (`make handoff` from s58 and s57) | met |
| worst 5 um bins mapped again at both rails (power virus, `make maps-<level> MAP_STAGE=6_final`) | top 6.34, 5.86 mV (t20) | top 6.53, 6.04 mV (t24); partition 1.24, 1.39 mV | mapped |
| spares at least 1% of the logic, all free, worst reach 15 um (partition), 20 um (top) | 1.86%, 13.9 um; 5.77%, 24 used | partition 546 in 42 groups, 1.89%, all free, 14.0 um; top 767 in 59 groups, 5.22%, 17.4 um on t24, and 8 used by t25's hold change, the free groups within 19.2 um (trials t26 and t29, not released: all free, but hold at FF +1.4 ps) | top missed (8 used) after three attempts |
| decap as release 1.2's plan | 23,544 cells, 69.7 pF; 36,845 cells, 161.5 pF | 23,575 cells, 69.3 pF; 37,137 cells, 163.3 pF | met |
| utilization 54% within half a point; die area within the goals; channels at most 12 um; pins unchanged | 54.4%; 11,421 and 63,816 um2 | 54.55%; 11,421 and 63,816 um2; channels and pins as documented (`make measure-<level>`) (trials a5, a6, a7, not released: 53.99%, 54.04%, 54.04%, with setup at SS +10.4, +10.3, +21.4 ps) | utilization missed (+0.05 points); met in trial a7 |
| mutants at least 27 of 30 and 19 of 20, coverage at its limits | 27/30, 19/20 both levels | 27/30, 19/20 both levels; lines 99.6% and 99.8% | met |
| own checks on the final netlists: flat timing, scan shift, four-state, test enable, `make bist-sim`, `make helper-lanes-sim`; views against flat at SS | pass; views 17 of 20 within 10 ps | flat setup +17.8 ps at SS, hold +15.4 ps at SS and +4.2 ps at FF, 0 misses; scan shift, four-state and test enable pass at both levels; `bist-sim` and `helper-lanes-sim` PASS on the r13 and t25 netlists; views 20 of 20 within 10 ps (worst -7.4 ps) | met |
| synthesis repeats; netlist checksums and CI check; probe in each build record | n/a | both levels byte-identical under six environments and both probe orders; CI step seen to fail on two exchanged port drivers; probe r10's order (release clone); in the following session r10's (r16) and r12's (r17) | met |
| routing independent of cell order: the 1.4 netlist and two variants route with no overflow or marker, within a few ps | r12 stopped (GRT-0116) | r13, r14, r15: 0, 0; +17.8, +16.7, +16.7 ps at SS | met |
| fragment inputs' paths listed after routing with their hold cells | 898 `HB4xp67` on 592 of 594 paths (t23) | 680 hold cells (679 `HB4xp67`) on 596 of 596 paths (t24 and t25, `make port-paths-hussar_aar`); partition 279 `BUFx2` on 71 of 71 (r10: 347) | listed |
| base checksums committed; a second clean build in a later session matches them | n/a | r17 and t28 (probe r12's order) and r16 and t27 (probe r10's order): all 25 files the same in both (`make base-check`, record r16_r17_base_repeat) | met |
| metal-only trial on each level's new base | e4, e5 to e9 | partition e10: 0 markers, 0 cells changed, 4 nets, 986 s; top e12 on t25: 0 markers, 0 cells changed, `frozen` 0 changes, 5 nets (one rerouted for DRT-1231 on an untouched SE pin, which stopped e11), 2,400 s | met (top needed one untouched net rerouted) |

### Open items

Beyond the pending rows, these are weaknesses and gaps that no sign-off
check fails on:

- The partition's clock stage ends with `optimize_mirroring`, whose result
  follows the process's heap, and so the environment that make runs in.
  Release 1.4's base repeated in the builds of records r16_r17_base_repeat
  and h2_recover_removal, but from r19's placement the clock stage, run by
  hand in a scratch folder once with a 1,000-character variable in its
  environment and once with the C library's thread cache off, mirrored 8
  cells otherwise each time and wrote another database, and the first
  run's difference ran on through the routing stage (record
  h2_recover_removal). `make signoff` in another environment can
  therefore build another layout than release 1.4's, whose sign-off figures
  are its own. The next base should drop the step from the clock stage;
  release 1.4's flow keeps it, so that its base stands as checked.
- The routed ECO's Vt swaps cannot speed an all-LVT path, and the clock
  stage's capture-register delay left clock gates out (trials a5 and a6,
  record a5_a7_t26_t29_missed_targets); the top's stream first stage has
  one input buffer on both its worst setup path and its worst hold path at
  FF, so a swap there cannot serve both (trials t26 and t29).
- The top's port hold sessions run a script of their own
  (`flow/hussar_aar/port_hold.tcl`), which adds a setup repair at SS,
  removes hold cells on placement parasitics and routes globally again
  after a change at the routing stage. The partition's script lacks all
  three and was kept, so that release 1.4's partition stands as built; it
  swaps no cell before a removal, since its hold cells are buffers, and a
  removal without swaps ran on global-route parasitics (record
  h2_recover_removal). The two should be one script at the next partition
  build.
- The top's routing rounds start a watchdog shell whose `sleep` outlives
  the round's `kill`, so the routing stage's global phase waits up to
  20 minutes for it after its last round (8 minutes were lost on t24, 14
  on t30 and 13 on t32 until the sleeps were ended by hand). Trial t26's routing script kills the
  sleep with its shell (`runs/records/trials_1_4/t26.patch`); release
  1.4's flow does not.
- The top's 680 hold cells on the fragment inputs come from its SS port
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
  `eco_reroute_pin`, as release 1.4's top change does.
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
    make base-check       # the probe, then the final files against eco/base/release_1.4.sha256
                          # (main's top differs since 7828adc by its reset-path swaps)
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
applies the helper-lane change.

`make signoff` runs `signoff run` on the partition and then the top, and
then `make own-checks`, the project's own scripts on the final netlists and
databases. `own-checks` runs every one of them, whether or not one before
it failed, then fails if any did and names them; each script's own output
gives the figures of its misses. While release 1.4's utilization miss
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
