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

**Both levels are signed off.** The partition (`aar_partition`, run r4)
and the top (`hussar_aar`, run t14, built on r4's views) each give SIGNOFF
PASS in the modes `func`, `shift` and `capture`, with an empty pending
list (`signoff/pending`). Flat timing across the hierarchy meets every
check, and the partition's timing views agree with flat timing within 10 ps
on the 20 worst boundary endpoints of every check and direction (record v2).

**Release 1.0.** The release runs were made at commit `fde9006` on
2026-12-25, from clean clones of the repository with `build/` linked to the
build folder of runs r4 and t14, whose stage stamps matched the checkout,
so no flow stage ran again; make rewrote only the port-joined netlists and
the SRAMs' sign-off views, whose rules go by file dates
(`runs/excerpts/release.txt`):

- `make signoff`: SIGNOFF PASS at `aar_partition` (run s15) and at
  `hussar_aar` (run s16), flat timing clean, and the project's own scripts
  passing at both levels (`runs/excerpts/own_checks.txt`).
- `signoff run --release`: SIGNOFF PASS at `hussar_aar` (runs s17 and
  s19) and at `aar_partition` (runs s18 and s20). Runs s19 and s20 ran
  where the lock check could compare the locked limits, and passed it;
  in s15 to s18 it read N/A.
- `make handoff`: both levels' hand-off folders built from s15 and s16;
  their manifests, timing and IR summaries and drop maps are in
  [runs/handoff](runs/handoff). The IR drop at 1.25 times the workload
  power sums over the two levels to 1.72% on VDD and 1.41% on VSS, within
  3%.
- `.ci/run` passed, 11 of 11 steps, on a clean clone at `fde9006`.

The tag `v1.0` is on the last commit of the release. The commits after
`fde9006` up to it change only the README, the records, the excerpts and the
hand-off summaries, none of which the flow, sign-off or the tests read.

The top column comes from run t14 and sign-off run s14 (`--record`, which
wrote `runs/signoff.csv`), the partition column from run r4 and sign-off
runs s11 and s12 (`--record`). Run t14 was built by make in this checkout
on 2026-12-25 with the flow files of commit `662487f`; run r4 on
2026-12-24 with the partition's flow files of `0ec127e`, which no later
commit changed. The runs are listed in [runs/README.rst](runs/README.rst),
with excerpts in [runs/excerpts](runs/excerpts) and records in
[runs/records](runs/records).

| target (specification) | limit | partition (`aar_partition`, r4, s12) | top (`hussar_aar`, t14, s14) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +19.1, +155.1, +211.4 ps | +10.8, +139.2, +203.4 ps |
| setup at SS (shift, capture) | slack >= 0 at 100 MHz | +8.10 ns, +9.02 ns | +831.7 ps, +263.6 ps |
| hold at SS, TT, FF (all modes) | slack >= 0 | +16.4, +13.1, +2.4 ps | +17.5, +12.1, +2.7 ps |
| flat timing across the hierarchy, all modes | slack >= 0 | n/a | setup +11.0 ps (SS), hold +17.5 ps (SS), +3.1 ps (FF) |
| views against flat timing, 20 worst boundary endpoints | within 10 ps | n/a | -7.9 to +5.8 ps at SS and FF |
| DRC, LVS | no class beyond a stock block's; clean | pass; clean | pass; clean |
| router violations | 0 | 0 | 0 |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.19% (1.30 mV) | 1.22% VDD, 0.94% VSS |
| power at the workload | none | 32.0 mW (24.0 mW SRAM estimate) | 148.1 mW |
| clock-pin slew at TT | 60 ps | 39.4 ps | 44.5 ps |
| port register skew (func) | 50 ps | 39.0 ps | 23.4, 30.3, 36.1 ps at SS, TT, FF |
| slew, capacitance, fanout | Liberty limits | pass | pass (worst slew 301 ps, limit 320) |
| utilization (routed, with macros) | 54% | 53.8% | n/a |
| die area | goal 11,450 um2 partition, 64,000 um2 top | 11,421 um2 | 63,816 um2 |
| channels between partitions | at most 12 um | n/a | 9.98 and 10.03 um |
| SLVT share | at most 32% | 0% | 0% |
| tile end to next tile's first beat | at most 272 cycles | 261 cycles | 261 cycles |
| accumulate stall cycles | 0 | 0 | 0 |
| coverage, lines and branches | 90% | 99.6%, 99.6% | 99.8%, 99.3% |
| mutants, design.json bench alone | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 |
| scan shift and two capture phases | pass | 13 of 13 | 37 of 37 |
| four-state start-up and test-mode change | no unknown control output | 27 of 27 | 15 of 15, RTL and netlist |
| clock gates' SE from `scan_en` | every gate | 3 of 3 | 4 of 4 |
| memory test of all 34 macros from the ring | every case | n/a | 5 of 5 with fault cases, r4 and t14 netlists (`make bist-sim`) |

The utilization, SLVT and channel figures come from `scripts/measure.tcl`
on the final databases; the scan, four-state and test-enable figures from
`make scan-sim-<level>`, `make four-state-<level>` and `make
check-test-enable-<level>` on the final netlists (excerpts in
`runs/excerpts/own_checks.txt`); flat timing from `make flat-timing`
(`runs/excerpts/flat_timing.txt`); the views' agreement from
`scripts/boundary_compare.sh` in `func` at SS and FF on r4 and t14
(`runs/excerpts/boundary_views.txt`). The SRAMs count the specification's
power estimate alone (record i1), and the SRAM power and the paths through
the SRAMs rest on their typical-only views and are estimates. The memory
test on the whole netlist runs without delays, because Icarus could not
read the routed delays in useful time (record b1).

### How the top closed

Runs t11 to t13 failed at the same place: the placer packed the hub's cells
under the spine junction, north of the tile buffers, to the fixed density
of 0.60, and the clock stage's buffers took those bins to about 90%, so the
hold repair's incremental route stopped there (t11, t13) or detailed
routing could not clear it (t12). Run t14 places the top at its free-area
utilization plus 0.30 (0.413); its global-route hold repair fell from 562
to 148 endpoints and from over 40 minutes to 3, detailed routing ended
clean after eight iterations, and the routed design met the flow SDC
before the ECO (record t13_t14).

### Open items

The pending list is empty. These are weaknesses and gaps that no sign-off
check fails on:

- IR hot spot: sign-off's worst VDD point on t14 is in the hub's column
  between the tile buffers, 8.57 mV (1.22%) at a clock branch buffer,
  within the top's 1.9% but not even. Three grid variants on t10's database
  took 7 to 18% off the column's drop; the fix that they point to, M8 and
  M9 straps placed in step with the bump pads, was not built (record i2).
- The top's routing hook does not balance port registers: every way of
  moving a clock buffer's input tried at global route left the next repair
  stopped (EST-0104). t14's port registers came out within 36.1 ps of
  their mean without it.
- The routed ECO swaps Vt only. Adding cells to a routed database was tried
  once on the top and was not practical (record e3); t14 needed no swap.
- The hold slack at FF is small at both levels: +2.4 ps in the partition,
  +2.7 ps at the top, +3.1 ps flat.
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
