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

![aar_partition after routing](runs/pictures/aar_partition_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
user's view of the ports and registers [doc/interface.rst](doc/interface.rst),
the floorplan [doc/floorplan.rst](doc/floorplan.rst), the flow
[doc/flow.rst](doc/flow.rst) and the review table
[doc/design_review.rst](doc/design_review.rst).

## Status

**The partition is signed off; the top is not.** The partition
(`aar_partition`, run r3) gives SIGNOFF PASS in sign-off run s8, in the
modes `func`, `shift` and `capture`, at 53.9% utilization inside its die goal.
The top (`hussar_aar`, run t10) was rebuilt on the partition's views with the
new test controls and routed with 0 violations. Its whole sign-off run s10
ends SIGNOFF OPEN: slack, clocks, electrical and macros miss by small margins
(below), each with its row in `signoff/pending`, and every other check passes,
crossings included. The run s9 before it, which recorded the figures, ended
FAIL on those three checks before their rows were written and on the core
reset's OA21 select, which is now listed as a crossing of its own. Flat
timing meets on every path between the hub and the partitions; its misses
are the top's own.

This build changed the test controls (every clock gate's test enable is
`scan_en`, `test_mode` selects each reset port past its synchronizer, and a
`capture` mode is signed off), grew the partition to 97.2 um for 54%
utilization, set its placement density from its own utilization, balanced
each partition's trunk to the median register latency that its views now
carry, gave the views' boundary paths margins in the flow, branched far
register clock pins off the tree, and swaps a clock gate whose enable misses
to LVT in the routed ECO (records u1, d1, v2, e3).

Both levels were built by make in this checkout on 2026-12-24 on this
machine: the partition from commit `052520e` (synthesis to routing) to
`039cc11` (ECO and final views), the top from `6c8bf8f` (clock tree) to
`1389c75` (ECO and final stages, run directly). Figures come from runs r3,
s8, t10, s9 and s10 of [runs/README.rst](runs/README.rst), with excerpts in
[runs/excerpts](runs/excerpts).

| target (specification) | limit | partition (`aar_partition`, r3, s8) | top (`hussar_aar`, t10, s9 and s10) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +5.6, +155.7, +211.5 ps | **-17.4 ps** (2 scan outputs), +125.2, +188.0 ps |
| setup at SS (shift, capture) | slack >= 0 at 100 MHz | +8.08 ns, +9.01 ns | +764.7 ps, +160.7 ps |
| hold at SS, TT, FF (all modes) | slack >= 0 | +18.3, +14.6, +2.4 ps | **-1.3**, +4.1, **-10.9 ps** (12 endpoints in the crossbar) |
| flat timing across the hierarchy | slack >= 0 | n/a | **setup -17.4 ps, hold -1.3 ps (SS), -10.9 ps (FF)**; boundary paths +86.8 ps setup, +36.6 ps hold |
| DRC, LVS | no class beyond a stock block's; clean | pass; clean | pass; clean |
| router violations | 0 | 0 | 0 |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.19% (1.30 mV) | 1.05% VDD, 0.93% VSS |
| power at the workload | none | 32.0 mW (24.0 mW SRAM estimate) | 148.4 mW |
| clock-pin slew at TT | 60 ps | 38.4 ps | 39.7 ps |
| port register skew | 50 ps | 41.6 ps | **62.0 ps** at SS |
| slew, capacitance, fanout | Liberty limits | pass | **5 pins at 382 to 388 ps** (limit 320) |
| utilization (routed, with macros) | 54% | 53.9% | n/a |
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
| memory test of all 34 macros from the ring | every case | n/a | 5 of 5 with fault cases (`make bist-sim`) |

Bold figures miss their limit. The utilization, SLVT and channel figures
come from `scripts/measure.tcl` on the final databases, the scan, four-state
and test-enable figures from `make scan-sim-<level>`, `make
four-state-<level>` and `make check-test-enable-<level>` on the final
netlists (excerpts in `runs/excerpts/own_checks.txt`). The SRAMs count the
specification's power estimate alone (record i1), and the SRAM power and
the paths through the SRAMs rest on their typical-only views and are
estimates. The memory test on the whole netlist runs without delays, because
Icarus could not read the routed delays in useful time (record b1).

### Open items

Each has its row in `signoff/pending`.

- Top slack (`hussar_aar:slack`): two top scan chains end in the crossbar,
  250 um from their west-edge ports, and miss the test ports' 450 ps func
  budget by 17.4 ps; twelve crossbar hold endpoints miss by up to 10.9 ps at
  FF. The global-route repair read them clean before its own re-estimate,
  and the routed ECO can only swap Vt.
- Top port register skew (`hussar_aar:clocks`): 62.0 ps at SS. The core
  reset synchronizer's flop now gates `frag_ready` and `m_axis_tvalid`, so it
  counts as a port register, and it is clocked 57 ps after the mean.
- Top slew (`hussar_aar:electrical`): five long placement-buffer nets exceed
  the 320 ps Liberty limit after detailed routing.
- Top partition abstract (`hussar_aar:macros`): the top was placed and
  routed against the partition's abstract from its global-routed database,
  to start before the partition was routed, and is judged against the routed
  partition's abstract, whose obstructions differ. The pins are the same,
  and DRC and LVS of the flat layout pass.
- Flat timing (`flat_timing`): the same top misses as above, and 181 SE pins
  of the ring get no `scan_en` hold check, because `scan_en` is timed against
  `clk` only.
- The partition's views still disagree with flat timing on boundary paths by
  more than 10 ps (views pessimistic in setup by 20 to 77 ps, optimistic in
  hold by 65 to 87 ps at SS). The flow's boundary margins cover the gap, and
  flat timing, which meets on all of them, is the judge (record v2).
- Adding cells to a routed database is not practical here: detailed routing
  after a 20-buffer ECO passed over the whole die in every iteration and
  stopped on untouched pins (record e3).
- The partition's hold slack at FF is 2.4 ps, under the 4 to 6 ps by which
  flat timing has read a block's hold worse than alone; flat timing of this
  build reads no partition-internal hold miss.
- The partition's routing and clock-tree logs of run r3 were lost when two
  make invocations restarted those stages; the databases were not changed
  (record u1). `make` now sees the partition's stamps as stale, so a
  `make signoff` rebuilds it.
- The release (`signoff run --release`, `make handoff`, the tag) was not
  reached.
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
