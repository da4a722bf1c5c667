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

**The partition is signed off; the top is not.** The partition
(`aar_partition`, run r4) gives SIGNOFF PASS in sign-off runs s11 and s12
(which wrote `runs/signoff.csv`), in the modes `func`, `shift` and
`capture`, at 53.8% utilization inside its die goal. Its timing views now agree with flat timing within 10 ps on the 20
worst boundary endpoints of every check (record v2).

The top (`hussar_aar`) has no sign-off run on these views. Its last one,
s10 of run t10, was built on the partition's earlier views and ended
SIGNOFF OPEN on slack, clocks, electrical and macros, each with its row in
`signoff/pending`; the top column below gives its figures. The rebuild on
the new views, run t11, stopped in the hold repair at global route on a
local hot spot (GRT-0232). Its successor t12, with 10% in place of 20%
off M4 to M7, met the flow SDC at global route (setup +5.7 ps, hold
+13.8 ps) but converged slowly in detailed routing, with 1,451 violations
after eight iterations, and was stopped there (record r4_t11).

Run r4 was built by make in this checkout on 2026-12-24 from r3's
placement and a clock-tree database whose inputs matched the checkout,
through routing (commit `a9754cf`), ECO, final and views (commit `fa04d5c`,
whose flow files are those of `0ec127e`), and signed off at `fa04d5c`
(s11) and `49672f4` (s12), neither of which changed the partition's flow
files after `0ec127e`. The top's t10 figures come from commit `1389c75`. Figures come from runs r4, s11, s12, t10
and s10 of [runs/README.rst](runs/README.rst), with excerpts in
[runs/excerpts](runs/excerpts).

| target (specification) | limit | partition (`aar_partition`, r4, s11, s12) | top (`hussar_aar`, t10, s10, earlier views) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +19.1, +155.1, +211.4 ps | **-17.4 ps** (2 scan outputs), +125.2, +188.0 ps |
| setup at SS (shift, capture) | slack >= 0 at 100 MHz | +8.10 ns, +9.02 ns | +764.7 ps, +160.7 ps |
| hold at SS, TT, FF (all modes) | slack >= 0 | +16.4, +13.1, +2.4 ps | **-1.3**, +4.1, **-10.9 ps** (12 endpoints in the crossbar) |
| flat timing across the hierarchy | slack >= 0 | n/a | **setup -17.4 ps, hold -1.3 ps (SS), -10.9 ps (FF)** on t10 with r3 |
| views against flat timing, 20 worst boundary endpoints | within 10 ps | -8.9 to +8.9 ps (r4 with t10's top) | n/a |
| DRC, LVS | no class beyond a stock block's; clean | pass; clean | pass; clean |
| router violations | 0 | 0 | 0 |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.19% (1.30 mV) | 1.05% VDD, 0.93% VSS |
| power at the workload | none | 32.0 mW (24.0 mW SRAM estimate) | 148.4 mW |
| clock-pin slew at TT | 60 ps | 39.4 ps | 39.7 ps |
| port register skew | 50 ps | 39.0 ps | **62.0 ps** at SS |
| slew, capacitance, fanout | Liberty limits | pass | **5 pins at 382 to 388 ps** (limit 320) |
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
| memory test of all 34 macros from the ring | every case | n/a | 5 of 5 with fault cases (`make bist-sim`) |

Bold figures miss their limit. The utilization, SLVT and channel figures
come from `scripts/measure.tcl` on the final databases, the scan, four-state
and test-enable figures from `make scan-sim-<level>`, `make
four-state-<level>` and `make check-test-enable-<level>` on the final
netlists (excerpts in `runs/excerpts/own_checks.txt`). The SRAMs count the
specification's power estimate alone (record i1), and the SRAM power and
the paths through the SRAMs rest on their typical-only views and are
estimates. The memory test on the whole netlist runs without delays, because
Icarus could not read the routed delays in useful time (record b1). The
views' agreement was measured with `scripts/boundary_compare.sh` in `func`
at SS and FF, on r4's final netlist and views with t10's top.

### Open items

Each top item has its row in `signoff/pending`, written for run t10.

- The top is not built on the current views. Run t11 stopped at global
  route, and t12 was still in detailed routing, 1,451 violations after
  eight iterations, when it was stopped (record r4_t11). The fixes that t11
  and t12 carry for the rows below were measured on t10's databases only:
  late far-pin branches fed from higher in the tree, port registers
  balanced at global route (t10's worst +62.4 ps became +22.7 ps on its
  estimate), two more repair rounds on the new global routes (t10's 30 slew
  misses at the estimate went to none), and 60 ps more in the flow on the
  top's own scan outputs.
- Top slack (`hussar_aar:slack`), port register skew (`hussar_aar:clocks`)
  and slew (`hussar_aar:electrical`): the t10 misses in the table.
- Top partition abstract (`hussar_aar:macros`): t10 was placed and routed
  against the abstract of the partition's global-routed database. The r4
  abstract, from the routed partition, is the one that t11 and t12 use.
- Flat timing (`flat_timing`): the top's misses above. `scan_en` is now also
  timed against `ring_clk` into the ring's SE pins; on t10 with r3 in
  `shift` at SS all 17,566 SE pins get a hold check, the worst at +81.4 ps.
- IR hot spot: on t10 the hub's column between the tile buffers rises to
  6.96 mV (0.99%) at its south end, more than 50 um from the nearest VDD
  bump, within the top's 1.9% but not even (record i2). Finer M8 and M9
  straps over the column or a bump row at its end were not tried.
- Adding cells to a routed database was tried once on the top and was not
  practical (record e3); the routed ECO swaps Vt only.
- The partition's hold slack at FF is 2.4 ps, under the 4 to 6 ps by which
  flat timing has read a block's hold worse than alone.
- The release (`make signoff` from a clean checkout, `signoff run
  --release`, `make handoff`, the tag) was not reached, because the top is
  not signed off.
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
