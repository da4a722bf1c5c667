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

**Release 1.4: a new base built from the 1.3 RTL.** Both levels are built
again by make from the 1.3 RTL, with no archive and no change on top, as the
base of the next metal-only change. The function, ports, outline, pins,
channels, grid and test structures are release 1.3's, and the RTL did not
change. Both levels give SIGNOFF PASS in `func`, `shift` and `capture`
(RELEASE_RUNS). The spares are all free again, and the top's `[frozen]`
table left with the 1.3 change. Three causes found in release 1.3 are
removed: synthesis that followed the process's heap layout (record
y1_synthesis_order), a global route after repair that could stop on tracks
it had miscounted (record g1_incremental_route), and hold repair on port
paths timed against the wrong register (record h1_port_hold). MISSED_SUMMARY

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
`make synth-probe` states the session's order (PROBE_SENTENCE).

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
leave too little setup at SS. PORT_SENTENCE

**How release 1.4 was built.** HOW_BUILT

### Release 1.3 targets

Against release 1.2 (r10 and t20, sign-off s39 and s40):

| target | 1.2 | 1.3 (r10, t23; s47, s48) | |
|---|---|---|---|
| SIGNOFF PASS at both levels in `func`, `shift` and `capture`; `--release` beside the lock from an empty build folder in a clean clone | s39, s40 | s47, s48 (`--record`); s51, s52 (`--release`) at `393709d` | met |
| the base of both levels matches release 1.2's committed checksums | none | 23 of 23 files; t21, the 1.2 top rebuilt clean, byte-identical to t20 | met (base archived, not rebuilt from RTL: pending row) |
| `frozen` against the base top: cells added, removed, resized, moved 0; rerouted nets counted and listed; partition databases byte-identical | n/a | 0, 0, 0, 0; 54 nets (`eco_metal_rerouted.txt`); byte-identical | met |
| `equiv`, `rtl` and gate simulation on the changed top against the 1.3 RTL and its synthesis; `rtl` fails on the 1.2 netlist | n/a | pass; fails on the four `in_coverage` bit-5 registers (s42) | met |
| 0 router markers; DRC, LVS and antenna clean | markers on clock nets (e4) | 0; clean; the kit has no antenna rules, `check_antennas` finds 0 | met |
| the new directed run fails on 1.2's RTL, passes on 1.3's RTL and on the changed netlist; CI runs it | n/a | 40 errors on 1.2 RTL and netlists; pass; pass; in the bench's list | met |
| setup at SS at least +6.3 ps, top and flat | +6.285, +6.3 ps | +6.311, +6.3 ps | met |
| hold at SS at least +17.5 ps (top); hold at FF at least +2.7 ps (top), +3.1 ps (flat) | +23.1; +7.714, +5.1 ps | +23.1; +7.702, +5.1 ps | met |
| setup and hold non-negative everywhere; port skew within 50 ps; clock-pin slew within 60 ps | yes; 45.9; 42.4 ps | yes; 45.8; 42.5 ps | met |
| static IR at the new workload no worse than 1.2 by more than 0.05 points a rail; 3% at 1.25 times the workload | top 0.948% VDD, 0.796% VSS; partition 0.152%, 0.187%; 1.37% and 1.23% at 1.25 times | top 0.949%, 0.797%; partition 0.152%, 0.187%; 1.375% and 1.228% at 1.25 times (`make handoff`) | met |
| power before and after | partition 31.98 mW, top 147.78 mW | 32.03 mW, 147.98 mW | stated |
| outline, pins, channels and utilization unchanged | | unchanged (`make measure-<level>`, sign-off `frozen`) | met |
| mutants at least at 1.2's level | partition 26/30, 18/20; top 27/30, 19/20 | 27/30, 19/20; 27/30, 19/20 | met |

The workload drew coverage from 0 to 40, so on the 1.3 RTL a fifth of its
lanes would have been helper lanes and its activity would have fallen by
7.6%. It now draws 1 to 32: 82.3 M toggles in the design against 81.3 M on
release 1.2, 2,033 fragments a thousand cycles, and 20,461 of 20,480
fragments that write an entry (record b2). The 1.2 figures of hold at FF
and of IR are those of s40, whose rounding the targets' +7.7 ps and 0.95%
follow.

The change's paths, timed one corner a session on t23 and on the base:
the four changed registers keep 115 to 613 ps of setup and 66 to 335 ps of
hold at every corner, and over the 141 endpoints that the rerouted nets
reach the worst setup slack is 115.3, 389.8 and 541.3 ps at SS, TT and FF
and the worst hold slack 34.7, 23.6 and 14.2 ps (record e5_e8_t23).

### Release 1.2 targets

Against release 1.1 (runs r8 and t17, sign-off s34 and s35) and release
1.0's floor where a target keeps it:

| target | 1.1 | 1.2 (r10, t20; s36, s38) | |
|---|---|---|---|
| both levels from an empty build, SIGNOFF PASS in all modes, `--release` beside the lock; partition twins byte-identical | r8, t17 | r10 and r11 byte-identical; t20; s39, s40 | met |
| spares at least 1% of each level's placed cells, every kind in every group, every logic cell within 20 um of a group | none | 1.86% and 5.77%, worst 13.9 and 18.2 um | met |
| decap in place of fillers, fillers only where no decap fits; router 0, DRC, LVS and antenna clean | fillers | 92.2% and 97.8% of the fill area is decap; clean | met |
| setup at SS at least +10.8 ps (top), +11.0 ps (flat) | +14.9, +14.9 ps | +6.3, +6.3 ps | missed |
| hold at SS at least +17.5 ps (top) | +25.3 ps | +23.1 ps | met |
| hold at FF at least +2.7 ps (top), +3.1 ps (flat) | +5.2, +4.8 ps | +7.7, +5.1 ps | met |
| setup and hold non-negative everywhere; port skew within 50 ps; clock-pin slew within 60 ps | yes; 44.2; 44.8 ps | yes; 45.9; 42.4 ps | met |
| partition utilization within half a point of 54%, spares counted; outlines, pins and channels unchanged; SLVT within 32% | 53.8% | 54.4%; unchanged; 0% | met |
| static IR no worse than 1.1 by more than 0.05 points per rail | top 0.95% VDD, 0.80% VSS; partition 0.19% | top 0.95%, 0.80%; partition 0.19% | met |

The missed setup target is limited by the fragment inputs that reach the
crossbar's skid registers through three `HB4xp67` hold cells, about 100 ps
each at SS, which the top's hold repair added at global route. Every cell of
those paths is LVT after the ECO, so no Vt swap can gain more. Three
attempts were made (record r9_t19): t19 with the ECO of both corners at once
(sign-off -37.8 ps), t20 with the ECO's sessions of one corner (+6.3 ps),
and a3, a scratch rerun of t20's routing stage whose hold repair at global
route kept 40 ps of setup (-45.2 ps in an SS-only session, on the stream's
first stage). The fragment inputs' hold cells come from the clock stage's
hold repair, so the next attempt would repair them there with the reference
register that sign-off chooses at each corner.

Release 1.1's IR targets stay missed (record r5_t15 gives their attempts):

- VDD drop, 0.95% (target 0.85%): the worst point of both rails is at the
  partitions' supply pins, which M8 and M9 feed, and the straps' spacing rule
  leaves the two nets together about two thirds of each layer.
- 5 um bins, 6.34 mV VDD and 5.86 mV VSS (target 5.0 mV): the VDD bin is the
  hub column's south end, under a VSS bump 50 um from the nearest VDD bumps;
  the VSS bins lie in the channels between partitions, under VDD bumps.
- Clock buffers among the ten worst instances, 3 on each rail: after the
  partitions and the tile buffers, the next cells are the hottest region's,
  and the logic beside each listed buffer reads within 0.2 mV of it.

### Open items

Beyond the pending rows, these are weaknesses and gaps that no sign-off
check fails on:

- The base has not yet been built a second time in a later session and
  compared with its checksums (`make base-check`). It will not match byte
  for byte as the flow stands: the partition's clock stage ends with
  `optimize_mirroring`, which mirrored 12,356, 12,356 and 12,355 cells of
  the same placement in runs r13, r15 and r14, on one thread. Release 1.4's
  databases are therefore archived with their checksums
  (`eco/base/release_1.4`), and the next build should drop or replace that
  step.
- The top's port hold sessions run a script of their own
  (`flow/hussar_aar/port_hold.tcl`), which adds a setup repair at SS and
  estimates the wires again before it removes a hold cell. The partition's
  script lacks both and was kept, so that release 1.4's partition stands
  as built; the two should be one script at the next partition build.
- The top's routing rounds start a watchdog shell whose `sleep` outlives
  the round's `kill`, so the routing stage's global phase waits up to
  20 minutes for it after its last round (8 minutes were lost on t24 until
  the sleeps were ended by hand).
- The partition's routing-stage list of fragment-input paths names the
  ports by object handle, because the partition's constraints reuse the
  variable that holds their patterns.
- The metal-only stage's detailed routing passes over the whole die, and
  the clock nets keep their wires because the stage hides their rule from
  the router, so new wires keep only the default spacing from clock wires
  (release 1.3, record e5_e8_t23).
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
the project's own scripts on the final netlists and databases:

| target | script | checks |
|---|---|---|
| `flat-timing` | `scripts/flat_timing.sh` | setup at SS, hold at SS and FF, func, shift and capture, `scan_en` into every SE pin, top and partitions flat in sta |
| `scan-sim-<level>` | `scripts/scan_shift.py` | a pattern through every chain, then a capture with `test_mode` high and one with each reset port asserted |
| `four-state-<level>` | `scripts/four_state.py` | no control output unknown after reset, RTL and netlist, Icarus |
| `measure-<level>` | `scripts/measure.tcl` | utilization, channels, SLVT share, port sides |
| `check-test-enable-<level>` | `scripts/check_test_enable.py` | every clock gate's and scan flop's SE from `scan_en`, no `test_mode` at the partition |
| `spares-<level>` | `scripts/spare_cells.tcl` | every spare group whole, free spares tied and open, used ones fully wired, spares at least 1% of the logic cells; every logic cell within 20 um of a whole group while no spare is used, and the reach of the untouched groups reported after a change; writes the spare list `runs/spares/<level>.tsv` with each spare's use |
| `decap-<level>` | `scripts/decap_report.tcl` | decap count, capacitance and leakage per corner, decap share of the fill near the hot spots |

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
starts, and the top's synthesis with `signoff run --early` on its netlist.
