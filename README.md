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

**Release 1.3: helper lanes, by a metal-only change of release 1.2's top.**
A fragment lane of coverage 33 to 63 is now a helper lane: it is steered
and counted like any fragment and has no effect, where release 1.2 took it
as coverage 32 (specification, section Fragment lanes). This is the one RTL
change of the release, in the crossbar's lane select. The layout change is
made on release 1.2's routed top (t20) by rewiring 24 spare cells of four
groups beside the crossbar: no cell is added, removed, resized or moved, and
the fill, the clock tree, the pins and the outline are release 1.2's
(record e5_e8_t23). The partition is release 1.2's (r10), unchanged. Both
levels give SIGNOFF PASS in `func`, `shift` and `capture` (release runs
below), the top with `[frozen]` against the base's top database. Every
target of release 1.3 is met. Eight of the project's own rows stand in
`signoff/pending`, which sign-off does not judge: release 1.1's five (IR and
a view comparison), release 1.2's two (setup at SS +6.3 ps on the top and
flat, under release 1.0's +10.8 and +11.0 ps), both carried forward, and a
new one: the base's databases come from release 1.2's archive, not from a
rebuild of its RTL.

**The base.** `make base` takes release 1.2's final databases from the
archive in `eco/base/release_1.2` (runs r10 and t20, built at `eab5285`),
writes their netlists, DEF, SPEF, GDS and the partition's views with
release 1.2's own scripts, and stops unless all 23 files match the
committed checksums; it was seen to stop on a base whose top DEF differed
by one line (record r12_t21). Release 1.2's claim that make rebuilds its
databases byte for byte at the release commit no longer holds on this
machine: rebuilt from its RTL, release 1.2's partition synthesis orders two
`scan_out` buffers the other way, and that build then stops in global
routing (r12). Release 1.2's top, rebuilt clean in one step on r10 (t21),
came out byte-identical to t20 in every database, netlist and DEF, so t20's
two-step build changed nothing (record r12_t21). The release archives its
base instead of rebuilding it.

**How release 1.3 was built.** A clean clone at `fbfa6c1` with an empty
build folder ran `make final` (the base, the change and both GDS files), the
1.3 synthesis and the SRAM views. The top's change (t23) came out
byte-identical to its scratch trial e8, and the partition's databases,
netlists and views byte-identical to r10's. Sign-off runs s47 and s48
(`--record`) passed there, and their figures were committed as the release
commit `393709d`, which changes no stage input: make there rebuilt nothing.
`signoff run --release` then gave SIGNOFF PASS at both levels, s51
(partition) and s52 (top), in that clone beside the locked limits. Before
them a make with `-B` in the clone wrote the base again and deleted t23's
database, so the first top release run (s50) was stopped; with the top's
SPEF and GDS removed, make wrote t23 again, byte-identical (runs table), so
the own checks, run on the first t23, stand. The
repository holds no tag: the release is named by its commit. `make handoff`
wrote both levels' hand-off folders from s51 and s52
([runs/handoff](runs/handoff)). `.ci/run` passed, 12 of 12 steps, on a
clean clone at `14bcfaa` with an empty HOME, and on one at `fbfa6c1`.

The table gives release 1.3's figures: the partition column from r10's
database and sign-off run s47, the top column from run t23 and sign-off run
s48, both `--record` in the release's clean clone (`fbfa6c1`); the release
runs s51 and s52 gave the same figures. The runs are
listed in [runs/README.rst](runs/README.rst), with excerpts in
[runs/excerpts](runs/excerpts) and records in [runs/records](runs/records):
record e5_e8_t23 gives the change, r12_t21 the base, b2 the bench's side of
the change, and r9_t19 the spare and decap plans of release 1.2.

| target (specification) | limit | partition (`aar_partition`, r10, s47) | top (`hussar_aar`, t23, s48) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +16.6, +154.9, +212.5 ps | +6.3, +134.6, +197.6 ps |
| setup at SS (shift, capture) | slack >= 0 at 100 MHz | +8.09 ns, +9.02 ns | +777.9 ps, +151.4 ps |
| hold at SS, TT, FF (all modes) | slack >= 0 | +19.1, +15.6, +4.0 ps | +23.1, +12.1, +7.7 ps |
| flat timing across the hierarchy, all modes | slack >= 0 | n/a | setup +6.3 ps (SS), hold +23.1 ps (SS), +5.1 ps (FF) |
| DRC, LVS | no class beyond a stock block's; clean | pass; clean | pass; clean |
| router violations | 0 | 0 | 0 (the change's stage too) |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.15% VDD, 0.19% VSS (1.31 mV) | 0.95% VDD, 0.80% VSS |
| power at the workload | none | 32.0 mW (24.0 mW SRAM estimate) | 148.0 mW |
| clock-pin slew at TT | 60 ps | 38.2 ps | 42.5 ps |
| port register skew (func) | 50 ps | 42.3, 38.1, 35.7 ps at SS, TT, FF | 31.0, 41.0, 45.8 ps at SS, TT, FF |
| slew, capacitance, fanout | Liberty limits | pass | pass (worst slew 297 ps, limit 320) |
| utilization (routed, with macros, spares counted) | 54% | 54.4% | n/a |
| spare cells (`make spares-<level>`) | 1% of the logic | 533 in 41 groups, 1.86%, all free, worst logic cell 13.9 um from a whole group | 884 in 68 groups, 5.77%; 24 used by the change, worst logic cell 22.5 um from a whole free group |
| decap (`make decap-<level>`) | none | 23,544 cells, 69.7 pF, 0.23 uW at TT | 36,845 cells, 161.5 pF, 0.52 uW at TT |
| die area | goal 11,450 um2 partition, 64,000 um2 top | 11,421 um2 | 63,816 um2 |
| SLVT share | at most 32% | 0% | 0% |
| tile end to next tile's first beat | at most 272 cycles | 261 cycles | 261 cycles |
| coverage, lines and branches | 90% | 99.6%, 99.6% | 99.8%, 99.3% |
| mutants, all and control | 85%, 70% | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| scan shift and two capture phases | pass | 13 of 13 | 37 of 37 |
| four-state start-up and test-mode change | no unknown control output | 27 of 27 | 15 of 15, RTL and netlist |
| clock gates' SE from `scan_en` | every gate | 3 of 3 | 4 of 4 |
| memory test of all 34 macros from the ring | every case | n/a | 5 of 5 with fault cases, r10 and t23 netlists (`make bist-sim`) |
| helper lanes on the final netlists | pass | n/a | pass, r10 and t23 netlists (`make helper-lanes-sim`) |

The utilization, SLVT, spare and decap figures come from `scripts/measure.tcl`,
`scripts/spare_cells.tcl` and `scripts/decap_report.tcl` on the final
databases; the scan, four-state and test-enable figures from `make
scan-sim-<level>`, `make four-state-<level>` and `make
check-test-enable-<level>` on the final netlists; flat timing from `make
flat-timing`, all in the release's clone (excerpts in
`runs/excerpts/own_checks.txt` and `runs/excerpts/flat_timing.txt`). The
decap's capacitance and leakage are simulated from the kit's transistor
models, since its Liberty has no decap cell, and the leakage is an estimate.
The SRAMs count the specification's power estimate alone (record i1), and
the SRAM power and the paths through the SRAMs rest on their typical-only
views and are estimates. The memory test and the helper-lane run on the
whole netlist run without delays (record b1).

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

- Release 1.2's tree no longer rebuilds its own partition: in this
  session its synthesis orders two `scan_out` buffers the other way from
  r10, and the build then stops in global routing (r12). Earlier sessions
  split between the two orders, and the cause was not found. The base is
  therefore archived (`eco/base/release_1.2`, 10.8 MB), and a later base
  built from RTL may not repeat on another session or machine. The top
  repeats: t21, rebuilt clean, is byte-identical to t20.
- The metal-only stage's detailed routing passes over the whole die, about
  10 minutes at the top, and it needed one untouched net rerouted by hand
  (`net1036`, for DRT-1231 on a gather register's SE pin) before it routed
  clean; why was not found. A later change should expect the same and try
  itself on a scratch copy first.
- The clock nets keep their wires because the stage hides their rule from
  the router. The router therefore spaces the new wires from clock wires by
  the default rule, not the tree's double spacing; sign-off's routing and
  DRC checks pass, and a new wire beside a clock trunk shows up as coupling
  (trial e7 put 0.22 fF on `clk`).
- The top's port budgets count from the register nearest the mean clock
  arrival, which a fraction of a picosecond can move (t22: 0.025 ps of setup
  at SS from a new reference register). The top's clock and routing stages
  still time the budgets against the reference of a two-corner session.
- Three partition-to-hub setup endpoints at SS (a pending row) read 11.2 to
  12.4 ps worse flat than with the views on r8 and t17; the comparison was
  not made again on releases 1.2 and 1.3.
- The hold slack at FF is small in the partition: +4.0 ps alone, +5.1 ps
  flat.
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
metal only and the RTL stays the design's reference (rows E1 to E5). The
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

    make final            # release 1.3: the base, the change, both levels' build/<level>/6_final.*
    make signoff          # the sign-off command and the project's own checks
    make pictures         # runs/pictures/<level>_place.png and _final.png
    make check-floorplan-aar_partition

Release 1.3 is release 1.2's layout with a metal-only change of the top, so
`make final` does not build either level from this tree's RTL. `make base`
unpacks release 1.2's final databases from `eco/base/release_1.2`, writes
their netlists, DEF, SPEF, GDS and the partition's views with release 1.2's
own scripts (its tree at `eab5285`, from git, in `build/base/tree`), and
stops unless all 23 files match `eco/base/release_1.2.sha256`. The
partition's final set is the base's. `make eco-metal-hussar_aar` applies
`eco/hussar_aar/helper_lanes.tcl` to the base's top and writes its final
set into `build/hussar_aar/`; `make synth-hussar_aar` synthesizes the 1.3
RTL for sign-off's `files.synth`. With `FINAL=stages`, make builds both
levels from this tree's sources through every stage instead, as for a new
base, and `make base-rebuild` rebuilds release 1.2 from its own RTL and
compares it with the same checksums. [doc/flow.rst](doc/flow.rst), section
Metal-only changes, says how a later change is made the same way: a change
script under `eco/<level>/`, tried first with
`make eco-trial-<level> CHANGES=... BASE=... OUT=...` on a scratch copy.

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

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels (the top's bench runs include `helper_lanes`), the partition through placement with `signoff run --early`
and the floorplan check (and shows that check failing on a deliberately
broken database and on a spare flop wired into the logic), the partition's unit bench from zeros, ones and random
starts, and the top's synthesis with `signoff run --early` on its netlist.
