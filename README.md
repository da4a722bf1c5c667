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

**Release 1.1: both levels built from an empty build folder and signed
off, every timing target met.** The partition (`aar_partition`, run r8)
and the top (`hussar_aar`, run t17, built on r8's views) were built by make
from an empty build folder in a clean clone, and each gives SIGNOFF PASS in
the modes `func`, `shift` and `capture`: `signoff run --release` runs s34
(partition) and s35 (top) at the release commit `ced260a`, beside the
locked limits. Flat timing across the hierarchy meets every check. Three of
release 1.1's targets are missed, all on the top's IR drop: the VDD drop,
the 5 um drop bins of both rails, and clock buffers among the ten worst
instances. They stand, with three boundary endpoints where the views differ
from flat timing by more than the project's 10 ps, as five of the project's
own rows in `signoff/pending`, which sign-off does not judge (below).

**How release 1.1 was built.** A first clean build (runs r5 and t15,
record r5_t15) missed flat hold at FF by 0.2 ps, inside a partition. The
routed ECO gained partition targets, +6 ps of hold at FF and +14 ps of
setup at SS (commits `a791eb7` and `e79eb19`), and runs r7 and t16 applied
them to r5's routed database, which met every timing target. A second clean
build of the partition (run r6) then gave +3.3 ps of setup at SS: the
partition did not repeat from an empty folder, because the clock stage's
`optimize_mirroring` gave a different result in each run at four threads
from byte-identical databases. Commit `ec7132d` runs the partition's clock
stage on one thread. Two clean clones at `ec7132d` then built the partition
from empty build folders (run r8 and its twin), and every database and view
of the two came out byte-identical; their GDS files differ only in 256 bytes
of time stamps. r8's timing views are byte-identical to r7's. make then
built the top from synthesis in r8's build folder, in a clone of `ced260a`,
whose changes since `ec7132d` are documents alone (run t17). t17's
databases up to the final one are byte-identical to t16's and t15's. The
release runs s34 and s35 were made in that clone. `runs/signoff.csv` holds
the figures that runs s30 and s31 recorded from r7 and t16, against which
the release runs' record check passed; r8 and t17 gave the same figures.
Later commits change only the documents, records, excerpts and hand-off
summaries (record r6_r7_t16).

The repository holds no tag: the release is named by its commit. `make
handoff` wrote both levels' hand-off folders from s34 and s35; their
manifests name the commit and the runs, and the drop at 1.25 times the
workload power sums over the two levels to 1.37% on VDD and 1.23% on VSS,
within 3% ([runs/handoff](runs/handoff)). `.ci/run` passed, 11 of 11
steps, on a clean clone at `b407940` (the release's documents) with an
empty HOME (`runs/excerpts/release.txt`).

The table's partition column comes from run r8 and sign-off run s34, the
top column from run t17 and sign-off run s35. The runs are listed in
[runs/README.rst](runs/README.rst), with excerpts in
[runs/excerpts](runs/excerpts) and records in [runs/records](runs/records);
record r5_t15 compares release 1.0 and 1.1 and gives each missed target's
attempts, and record r6_r7_t16 the partition targets and the repeat builds.

| target (specification) | limit | partition (`aar_partition`, r8, s34) | top (`hussar_aar`, t17, s35) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +18.1, +155.1, +210.9 ps | +14.9, +132.6, +195.5 ps |
| setup at SS (shift, capture) | slack >= 0 at 100 MHz | +8.09 ns, +9.02 ns | +830.4 ps, +830.4 ps |
| hold at SS, TT, FF (all modes) | slack >= 0 | +18.9, +15.1, +3.7 ps | +25.3, +17.6, +5.2 ps |
| flat timing across the hierarchy, all modes | slack >= 0 | n/a | setup +14.9 ps (SS), hold +22.9 ps (SS), +4.8 ps (FF) |
| views against flat timing, 20 worst boundary endpoints | within 10 ps | n/a | -12.4 to +6.7 ps; 157 of 160 within |
| DRC, LVS | no class beyond a stock block's; clean | pass; clean | pass; clean |
| router violations | 0 | 0 | 0 |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.19% (1.30 mV) | 0.95% VDD, 0.80% VSS |
| power at the workload | none | 32.0 mW (24.0 mW SRAM estimate) | 147.7 mW |
| clock-pin slew at TT | 60 ps | 38.6 ps | 44.8 ps |
| port register skew (func) | 50 ps | 40.8, 36.9, 34.7 ps at SS, TT, FF | 36.5, 42.9, 44.2 ps at SS, TT, FF |
| slew, capacitance, fanout | Liberty limits | pass | pass (worst slew 284 ps, limit 320) |
| utilization (routed, with macros) | 54% | 53.8% | n/a |
| die area | goal 11,450 um2 partition, 64,000 um2 top | 11,421 um2 | 63,816 um2 |
| channels between partitions | at most 12 um | n/a | 9.98 and 10.03 um |
| SLVT share | at most 32% | 0% | 0% |
| tile end to next tile's first beat | at most 272 cycles | 261 cycles | 261 cycles |
| accumulate stall cycles | 0 | 0 | 0 |
| coverage, lines and branches | 90% | 99.6%, 99.6% | 99.8%, 99.3% |
| mutants, design.json bench alone | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | 27 of 30, 19 of 20 |
| scan shift and two capture phases | pass | 13 of 13 | 37 of 37 |
| four-state start-up and test-mode change | no unknown control output | 27 of 27 | 15 of 15, RTL and netlist |
| clock gates' SE from `scan_en` | every gate | 3 of 3 | 4 of 4 |
| memory test of all 34 macros from the ring | every case | n/a | 5 of 5 with fault cases, r8 and t17 netlists (`make bist-sim`) |

The utilization, SLVT and channel figures come from `scripts/measure.tcl`
on the final databases; the scan, four-state and test-enable figures from
`make scan-sim-<level>`, `make four-state-<level>` and `make
check-test-enable-<level>` on the final netlists (excerpts in
`runs/excerpts/own_checks.txt`); flat timing from `make flat-timing`
(`runs/excerpts/flat_timing.txt`); the views' agreement from
`scripts/boundary_compare.sh` in `func` at SS and FF on r8 and t17
(`runs/excerpts/boundary_views.txt`), all in the release clone. The SRAMs
count the specification's power estimate alone (record i1), and the SRAM
power and the paths through the SRAMs rest on their typical-only views and
are estimates. The memory test on the whole netlist runs without delays,
because Icarus could not read the routed delays in useful time (record b1).

### Release 1.1 targets

At the workload power, against release 1.0 (run t14, sign-off s14) where a
target keeps a 1.0 figure:

| target | 1.0 | 1.1 (r8, t17; s34, s35) | |
|---|---|---|---|
| both levels from an empty build, SIGNOFF PASS in all modes, `--release` beside the lock | no | r8 and t17 from empty build folders; s34, s35 | met |
| top's worst static drop by sign-off, each rail, at most 0.85% | 1.22% VDD, 0.94% VSS | 0.95% VDD, 0.80% VSS | VDD missed |
| no 5 um logic bin over 5.0 mV (`make maps-hussar_aar MAP_STAGE=6_final`) | 6.84 mV | 6.27 mV VDD, 5.85 mV VSS | missed |
| no clock buffer among the ten worst instances of either rail | half of each rail's ten | 3 on VDD, 2 on VSS | missed |
| setup at SS at least +10.8 ps (top), +11.0 ps (flat) | +10.8, +11.0 ps | +14.9, +14.9 ps | met |
| hold at SS at least +17.5 ps (top) | +17.5 ps | +25.3 ps | met |
| hold at FF at least +2.7 ps (top), +3.1 ps (flat) | +2.7, +3.1 ps | +5.2, +4.8 ps | met |
| port register skew within 50 ps, clock-pin slew within 60 ps | 36.1, 44.5 ps | 44.2, 44.8 ps | met |
| router violations 0, DRC and LVS clean | yes | yes | met |

What limits each missed target (record r5_t15 gives the attempts; the top's
databases of t17 are t15's, so its figures stand):

- VDD drop, 0.95%: the worst point of both rails is at the partitions'
  supply pins, which M8 and M9 feed. Four grids were judged by sign-off's
  own IR check (feeds over each pad's footprint; straps in step with the
  pads with either rail south on M8; a pitch that alternates the sides);
  the kept grid g3 balances the rails at 6.63 and 5.57 mV. The straps'
  spacing rule leaves the two nets together about two thirds of each layer,
  so one rail gains only what the other gives up. Part of the gain over 1.0
  is sign-off's feed model alone (8.57 to 8.14 mV on 1.0's grid).
- 5 um bins: the VDD bin is the hub column's south end, which lies under a
  VSS bump, 50 um from the nearest VDD bumps; its VDD comes through M8
  across the tile buffers. The VSS bins lie in the channels between
  partitions, under VDD bumps. The column's extra M5 and M7 straps took 9%
  off its VDD bin at placement.
- Clock buffers among the ten worst: after the four partitions (and on VSS
  the two tile buffers), the next cells of each list are the hottest
  region's, and
  the logic cells beside each listed buffer read within 0.1 mV of it
  (`_12879_` 4.74 mV beside `clkbuf_branch_0` 4.76 mV). The buffers now
  stand beside strap pairs, one to a gap, which took `clkbuf_branch_0`
  from 8.57 to 4.76 mV, but the tree builder places the branch buffers in
  the column's south end.

### Open items

Beyond the five pending rows, these are weaknesses and gaps that no
sign-off check fails on:

- The partition repeats only with its clock stage on one thread: at four
  threads the stage's `optimize_mirroring` differed from run to run, and
  clean builds gave +13.7 (r5), +3.3 (r6) and, on an earlier machine,
  +4.0 ps of setup at SS. At one thread two clean builds on this machine
  came out byte-identical; a build on another machine has not been tried.
  That the one-thread build lands on r7's views is what the two builds
  showed, not a margin: another draw of the clock stage could bind flat
  setup at SS near +3 ps, as r6 did.
- Three partition-to-hub setup endpoints at SS (a pending row; `scan_out[1]` to `[3]`,
  with over 200 ps of slack) read 11.2 to 12.4 ps worse flat than with the
  views: 5.2 to 6.3 ps in the launch clock, 4.2 ps in the hub's capture
  clock and about 2 ps in the data path. The other 157 of the 160 compared
  endpoints lie within 10 ps. Timed alone at the top's slews with the
  views' derates, the partition's check arcs lie within 2.6 ps of the
  views' (14 of them over 1 ps at SS, 8 at FF).
- Port register skew at the top grew by 8 to 13 ps against release 1.0
  (44.2 ps at FF), within the 50 ps limit.
- The routed ECO swaps Vt only. Adding cells to a routed database was tried
  once on the top and was not practical (record e3).
- The hold slack at FF is small in the partition: +3.7 ps alone, +4.8 ps
  flat.
- The memory test on the whole netlist runs without delays (record b1).
- A core reset pulse that spans no clock edge makes every later tile stream
  one word late until a full reset, and a short core reset that the ring
  misses leaves the configuration at 0. Both are below the specified minimum
  and are stated in the specification.

### RTL freeze

The RTL is frozen. Since the freeze it changed once, for the test controls
of the design review's rows T1 to T7. The partition's die is
117.504 x 97.2 um (11,421 um2); the top's is 560.088 x 113.94 um
(63,816 um2), with the four partitions, two tile buffers and the hub's logic.

## Tools

The project needs, installed on the machine: OpenROAD, Yosys (with
read_slang), Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, which
is read in place. Sign-off is the machine's `signoff` command, configured in
`signoff/`. The project writes no copy of its checks.

## Use

Build into `build/`, which you can make a link to a cache folder:

    make final            # both levels to GDS, build/<level>/6_final.*
    make signoff          # the sign-off command and the project's own checks
    make pictures         # runs/pictures/<level>_place.png and _final.png
    make check-floorplan-aar_partition

`make signoff` runs `signoff run` on the partition and then the top, and
the project's own scripts on the final netlists and databases:

| target | script | checks |
|---|---|---|
| `flat-timing` | `scripts/flat_timing.sh` | setup at SS, hold at SS and FF, func, shift and capture, `scan_en` into every SE pin, top and partitions flat in sta |
| `scan-sim-<level>` | `scripts/scan_shift.py` | a pattern through every chain, then a capture with `test_mode` high and one with each reset port asserted |
| `four-state-<level>` | `scripts/four_state.py` | no control output unknown after reset, RTL and netlist, Icarus |
| `measure-<level>` | `scripts/measure.tcl` | utilization, channels, SLVT share, port sides |
| `check-test-enable-<level>` | `scripts/check_test_enable.py` | every clock gate's and scan flop's SE from `scan_en`, no `test_mode` at the partition |

Outside `make signoff`, `make bist-sim` runs the memory test of all 34 macros
from the ring on the final netlists with fault cases, `make handoff` writes
the hand-off views of both levels after sign-off, and `make maps-<level>`
draws density, congestion and IR maps.

Each script prints its progress and fails when it cannot run.

The test command, which CI runs, is

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the partition through placement with `signoff run --early`
and the floorplan check (and shows that check failing on a deliberately
broken database), the partition's unit bench from zeros, ones and random
starts, and the top's synthesis with `signoff run --early` on its netlist.
