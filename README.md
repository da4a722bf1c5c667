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

**Release 1.1: both levels signed off from a clean build.** The partition
(`aar_partition`, run r5) and the top (`hussar_aar`, run t15, built on
r5's views) were built by make from an empty build folder in a clean clone
of the repository, and each gives SIGNOFF PASS in the modes `func`, `shift`
and `capture`: sign-off runs s22 and s25 (`--record`, which wrote
`runs/signoff.csv`), and `signoff run --release` runs s26 (partition) and
s28 (top) at the release commit `36167b2`, beside the locked limits. Flat
timing across the hierarchy meets every check. Four of release 1.1's
targets are missed: the top's VDD drop, the 5 um drop bins of both rails,
clock buffers among the ten worst instances, and flat hold at FF against
release 1.0. They stand, with three boundary endpoints where the views
differ from flat timing by more than the project's 10 ps, as six of the
project's own rows in `signoff/pending`, which sign-off does not judge
(below).

**How release 1.1 was built.** The clone started at commit `e1a871b` on
2026-12-25 with `build/` empty, and make built both levels from synthesis
to GDS. Sign-off run s23 then failed the top's setup at SS by 4.5 ps, so the
routed ECO gained setup and hold targets for the top (commits `d5ab109` and
`dab14f9`), and make reran the ECO, final and GDS stages of the top; the
partition's ECO stage ran again with a byte-identical output, so none of its
later stages ran. The commits from `dab14f9` to `36167b2` change only
excerpts, pictures, `runs/signoff.csv`, `signoff/pending` and one report
script, none of which a flow stage reads. The commits after
`36167b2` change only the README, the flow document, the records, the
excerpts, the hand-off summaries and the wording of one of the project's
own rows in `signoff/pending`, which sign-off does not judge. The repository holds no tag: the release is named by its commit.
`make handoff` wrote both levels' hand-off folders from s26 and s28; their
manifests name the commit and the runs, and the drop at 1.25 times the
workload power sums over the two levels to 1.37% on VDD and 1.23% on VSS,
within 3% ([runs/handoff](runs/handoff)). `.ci/run` passed, 11 of 11
steps, on a clean clone at `36167b2` with an empty HOME
(`runs/excerpts/release.txt`).
An earlier clean build of the same partition inputs on another machine of
this kind, whose build folder did not survive, had given +4.0 ps of setup at
SS; r5 gives +13.7 ps (record r5_t15).

The table's partition column comes from run r5 and sign-off run s22, the
top column from run t15 and sign-off run s25. The runs are listed in
[runs/README.rst](runs/README.rst), with excerpts in
[runs/excerpts](runs/excerpts) and records in [runs/records](runs/records);
record r5_t15 compares release 1.0 and 1.1 and gives each missed target's
attempts.

| target (specification) | limit | partition (`aar_partition`, r5, s22) | top (`hussar_aar`, t15, s25) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +13.7, +155.1, +210.9 ps | +14.9, +132.6, +195.5 ps |
| setup at SS (shift, capture) | slack >= 0 at 100 MHz | +8.09 ns, +9.01 ns | +830.4 ps, +830.4 ps |
| hold at SS, TT, FF (all modes) | slack >= 0 | +18.9, +15.1, +1.8 ps | +25.3, +17.6, +5.2 ps |
| flat timing across the hierarchy, all modes | slack >= 0 | n/a | setup +13.7 ps (SS), hold +22.9 ps (SS), +2.9 ps (FF) |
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
| memory test of all 34 macros from the ring | every case | n/a | 5 of 5 with fault cases, r5 and t15 netlists (`make bist-sim`) |

The utilization, SLVT and channel figures come from `scripts/measure.tcl`
on the final databases; the scan, four-state and test-enable figures from
`make scan-sim-<level>`, `make four-state-<level>` and `make
check-test-enable-<level>` on the final netlists (excerpts in
`runs/excerpts/own_checks.txt`); flat timing from `make flat-timing`
(`runs/excerpts/flat_timing.txt`); the views' agreement from
`scripts/boundary_compare.sh` in `func` at SS and FF on r5 and t15
(`runs/excerpts/boundary_views.txt`), all in the release clone. The SRAMs
count the specification's power estimate alone (record i1), and the SRAM
power and the paths through the SRAMs rest on their typical-only views and
are estimates. The memory test on the whole netlist runs without delays,
because Icarus could not read the routed delays in useful time (record b1).

### Release 1.1 targets

At the workload power, against release 1.0 (run t14, sign-off s14) where a
target keeps a 1.0 figure:

| target | 1.0 | 1.1 (t15, s25) | |
|---|---|---|---|
| both levels from an empty build, SIGNOFF PASS in all modes, `--release` beside the lock | no | s22, s25; s26, s28 | met |
| top's worst static drop by sign-off, each rail, at most 0.85% | 1.22% VDD, 0.94% VSS | 0.95% VDD, 0.80% VSS | VDD missed |
| no 5 um logic bin over 5.0 mV (`make maps-hussar_aar MAP_STAGE=6_final`) | 6.84 mV | 6.27 mV VDD, 5.85 mV VSS | missed |
| no clock buffer among the ten worst instances of either rail | half of each rail's ten | 3 on VDD, 2 on VSS | missed |
| setup at SS at least +10.8 ps (top), +11.0 ps (flat) | +10.8, +11.0 ps | +14.9, +13.7 ps | met |
| hold at SS at least +17.5 ps (top) | +17.5 ps | +25.3 ps | met |
| hold at FF at least +2.7 ps (top), +3.1 ps (flat) | +2.7, +3.1 ps | +5.2, +2.9 ps | flat missed |
| port register skew within 50 ps, clock-pin slew within 60 ps | 36.1, 44.5 ps | 44.2, 44.8 ps | met |
| router violations 0, DRC and LVS clean | yes | yes | met |

What limits each missed target (record r5_t15 gives the attempts):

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
- Flat hold at FF, +2.9 ps: the path lies inside `u_partition_0`
  (`write_entries[194]` to a scan input of `capture_color[103]`), r5's own
  worst hold path at +1.8 ps. Release 1.1 takes the clean partition as
  built. A partition ECO with a hold target of +6 ps at FF, tried after
  the release runs, raised the partition's flow hold at FF to +3.7 ps but
  changed its TT view, which would rebuild the top; it is not in the
  release.

### Open items

Beyond the six pending rows, these are weaknesses and gaps that no
sign-off check fails on:

- Three partition-to-hub setup endpoints at SS (a pending row; `scan_out[1]` to `[3]`,
  with over 200 ps of slack) read 11.2 to 12.4 ps worse flat than with the
  views, mostly in the launch clock's latency; the other 157 of the 160
  compared endpoints lie within 10 ps. The comparison also prints that 40
  of the views' check arcs differ by over 1 ps from the partition timed
  alone; that line was not followed up.
- Port register skew at the top grew by 8 to 13 ps against release 1.0
  (44.2 ps at FF), within the 50 ps limit.
- The routed partition does not repeat from one machine to another: two
  clean builds of the same inputs at the same thread count gave +4.0 and
  +13.7 ps of setup at SS.
- The routed ECO swaps Vt only. Adding cells to a routed database was tried
  once on the top and was not practical (record e3).
- The hold slack at FF is small in the partition: +1.8 ps alone, +2.9 ps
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
