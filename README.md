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
The top (`hussar_aar`, run t10) has been rebuilt on the partition's views
with the new test controls and routed with 0 violations. Its ECO, final and
sign-off stages were still running when this status was written, so the
top's column below gives run t9 and sign-off run s7 of the previous build,
whose misses stand in `signoff/pending`.

This build changed the test controls (every clock gate's test enable is
`scan_en`, `test_mode` selects each reset port past its synchronizer, and a
`capture` mode is signed off), grew the partition to 97.2 um for 54%
utilization, set its placement density from its own utilization, balanced
each partition's trunk to the median register latency that its views now
carry, gave the views' boundary paths margins in the flow, branched far
register clock pins off the tree, and swaps a clock gate whose enable misses
to LVT in the routed ECO (records u1, d1, v2).

The partition's stages were built by make in this checkout from commits
`052520e` (synthesis to routing) to `039cc11` (ECO, final views), on
2026-12-24 on this machine. Figures come from runs r3 and s8 (partition) and
t9 and s7 (top) of [runs/README.rst](runs/README.rst), with excerpts in
[runs/excerpts](runs/excerpts).

| target (specification) | limit | partition (`aar_partition`, r3, s8) | top (`hussar_aar`, previous build t9, s7) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +5.6, +155.7, +211.5 ps | **-38.7 ps**, +122.6, +199.0 ps |
| setup at SS (shift, capture) | slack >= 0 at 100 MHz | +8.08 ns, +9.01 ns | +5.2 ps (shift; capture not judged) |
| hold at SS, TT, FF (all modes) | slack >= 0 | +18.3, +14.6, +2.4 ps | **-71.1, -58.7, -54.7 ps** |
| flat timing across the hierarchy | slack >= 0 | n/a | **setup -88.6 ps, hold -86.6 ps (SS), -62.4 ps (FF)** |
| DRC, LVS | no class beyond a stock block's; clean | pass; clean | pass; clean |
| router violations | 0 | 0 | 0 (t10: 0) |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.19% (1.30 mV) | 0.92% VDD, 0.93% VSS |
| power at the workload | none | 32.0 mW (24.0 mW SRAM estimate) | 147.2 mW |
| clock-pin slew at TT | 60 ps | 38.4 ps | **124.2 ps** |
| port register skew | 50 ps | 41.6 ps | **50.5 ps** at SS |
| utilization (routed, with macros) | 54% | 53.9% | n/a |
| die area | goal 11,450 um2 partition, 64,000 um2 top | 11,421 um2 | 62,304 um2 (t10: 63,816 um2) |
| SLVT share | at most 32% | 0% | 0% |
| tile end to next tile's first beat | at most 272 cycles | 261 cycles | 261 cycles |
| accumulate stall cycles | 0 | 0 | 0 |
| coverage, lines and branches | 90% | 99.6%, 99.6% | pass |
| mutants, design.json bench alone | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | 27 of 30, 19 of 20 (function run of this RTL) |
| scan shift and capture | pass | 13 of 13 | to run on t10 |
| four-state start-up and test-mode change | no unknown control output | pass, 27 checks | to run on t10 |
| clock gates' SE from `scan_en` | every gate | pass | to run on t10 |

Bold figures miss their limit. The utilization, SLVT and channel figures
come from `scripts/measure.tcl` on the final databases, the scan, four-state
and test-enable figures from `make scan-sim-<level>`, `make
four-state-<level>` and `make check-test-enable-<level>` on the final
netlists. The SRAMs count the specification's power estimate alone (record
i1), and the SRAM power and the paths through the SRAMs rest on their
typical-only views and are estimates.

### Open items

- The top of run t10 is to be finished (ECO, final views, GDS) and judged by
  `signoff run` in all three modes, flat timing, the scan, four-state and
  test-enable checks, and the memory test on the whole final netlist
  (`make bist-sim`).
- The partition's views are optimistic at the boundary: their check arcs
  carry no on-chip variation and assume a sharp edge, and their
  clock-to-output is the late path alone, so flat timing read boundary paths
  up to 60 ps worse than the views on run t9 (record v2). The flow works to
  margins that cover the gap; the views and flat timing do not yet agree
  within 10 ps.
- Adding cells to a routed database is not practical here: detailed routing
  after a 20-buffer ECO on the routed top was still iterating over the whole
  design after more than an hour. The routed ECO swaps Vt only.
- The partition's hold slack at FF is 2.4 ps, under the 4 to 6 ps by which
  flat timing has read a block's hold worse than the block alone.
- The partition's routing log of run r3 and its clock-tree log were lost
  when two make invocations restarted those stages; the databases were not
  changed (record u1).
- The specification's three former gaps (a reset below its minimum, a memory
  test started during the clearing pass, `in_open` at the partition's ports)
  are settled, and the bench checks the first and the third. The second is
  checked only by the partition-level bench.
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
