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
(`aar_partition`, run r2) gives SIGNOFF PASS in sign-off run s5. Its
utilization, which `signoff` does not measure, is 55.1% against the 54%
target and stands in `signoff/pending`, and its mutant bar is met only with
the partition-level bench, which `signoff` counts outside a release (the
top-level bench alone catches 25 of 30). The top (`hussar_aar`, run t9) has
had a whole sign-off run, s7, which ends SIGNOFF OPEN: slack, clocks and mutants fail, each with its row in `signoff/pending`, and every other check passes. The top of run t9 was
built against partition views whose bus pins had no timing arcs (record t9),
so its clock tree and repairs never saw the paths between the hub and the
partitions. The views are mended, and sign-off run s7 and the flat timing
below judge the t9 database against them, but the top's database has not
been rebuilt on the mended views: `make final` rebuilds it from its
floorplan.

Both levels were built by make in a clean checkout: the partition's stages
by the flow of commit `4ef2d55` up to routing and of commit `9e29d58` for
its ECO and final stages (the later commits change no input of those
stages), the top by the flow of commit `9e29d58`, and the partition's views
again by commit `3b6cfb3`, on 2026-12-24 on this machine. Figures come
from runs r2, t9, s5 and s7 of [runs/README.rst](runs/README.rst), with
excerpts in [runs/excerpts](runs/excerpts).

| target (specification) | limit | partition (`aar_partition`, r2, s5) | top (`hussar_aar`, t9, s7) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +4.8, +146.5, +204.9 ps | **-38.7 ps**, +122.6, +199.0 ps (hub to `u_partition_3`) |
| setup at SS (shift) | slack >= 0 at 100 MHz | +8.50 ns | +5.2 ps |
| hold at SS, TT, FF (func and shift) | slack >= 0 | +27.4, +17.1, +11.2 ps | **-71.1, -58.7, -54.7 ps** (partition outputs into the hub) |
| flat timing across the hierarchy | slack >= 0 | n/a | **setup -88.6 ps (func SS), hold -86.6 ps (SS), -62.4 ps (FF)** (`make flat-timing`) |
| DRC, LVS | no class beyond a stock block's; clean | pass; clean | pass; clean |
| router violations | 0 | 0 | 0 |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.18% VDD, 0.27% VSS (M7 pins) | 0.92% VDD, 0.93% VSS (22 bumps) |
| power at the workload | none | 31.8 mW (24.0 mW SRAM estimate) | 147.2 mW |
| clock-pin slew at TT | 60 ps | 42.6 ps | **124.2 ps** (13 ring synchronizer flops) |
| port register skew | 50 ps | 39.1 ps at SS | **50.5 ps** at SS |
| partition utilization | 54% (routed) | **55.1%** with macros | 80% with the partitions |
| channels between partitions | at most 12 um | n/a | 9.98 and 10.03 um |
| SLVT share | at most 32% | 0% | 0% |
| tile end to next tile's first beat | at most 272 cycles | 261 cycles | 261 cycles |
| accumulate stall cycles | 0 | 0 | 0 |
| coverage, lines and branches | 90% | pass | pass |
| mutants, all modules | 26 of 30 | 26 of 30 (25 by the top-level bench) | **25 of 30** |
| scan shift, every chain | pass | 4 of 4 (902 each) | 23 of 23 (16 partition, 3 of 879, 1 of 166) |
| four-state start-up | no unknown control output | pass, 27 checks | pass, 11 checks |

Bold figures miss their limit. The utilization, SLVT and channel figures
come from `scripts/measure.tcl` on the final databases, the scan and
four-state figures from `make scan-sim-<level>` and `make four-state-<level>`
on the final netlists. The SRAMs count the specification's power estimate
alone, because sign-off reads copies of their views without the kit's power
(record i1). The SRAM power and the paths through the SRAMs rest on their
typical-only views and are estimates.

### Open items

- The top is to be rebuilt on the mended partition views, and then repaired
  across the partition boundary, which flat timing reads at -88.6 ps of setup
  and -86.6 ps of hold.
- The routed ECO swaps Vt only, because detailed routing in this OpenROAD
  reroutes every net of a routed database (record e1_e2). Misses that need
  new buffers, such as hold on the top's input ports, stay for the next
  build.
- The top's clock-tree script repeats the repair and report steps of the
  partition's stage script; the two can share one file once the partition is
  rebuilt.
- The partition's utilization is 55.1% against 54%.
- The mutant bars rest on survivors that change no port in specified
  operation (`signoff/pending`).
- `tb/unit/aar_partition_tb.sv` fails under random initial values, because it
  judges outputs before reset has taken effect. No check runs it.
- With `test_mode` high and `scan_en` low the netlists do not behave as the
  RTL, because synthesis moved register enables into clock gates whose test
  enable then holds them open. The interface holds both low in operation.
- The specification leaves open what a reset shorter than its 40-cycle
  minimum does, when a memory-test start that arrives during the clearing
  pass completes, and where `in_open` falls in terms of the partition's
  ports.

### RTL freeze

The RTL is frozen as of this commit. Later RTL changes need a reason from a
report, a review or a failing test. The die of the partition is
117.504 x 94.5 um (11,104 um2), routed at 55.1% utilization with its eight
register files; the top's die is 560.088 x 111.24 um (62,304 um2), with the
four partitions, two tile buffers and the hub's logic.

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
| `flat-timing` | `scripts/flat_timing.sh` | setup at SS, hold at SS and FF, both modes, top and partitions flat in sta |
| `scan-sim-<level>` | `scripts/scan_shift.py` | a pattern through every chain, length and polarity, no unknown bit |
| `four-state-<level>` | `scripts/four_state.py` | no control output unknown after reset, RTL and netlist, Icarus |
| `measure-<level>` | `scripts/measure.tcl` | utilization, channels, SLVT share, port sides |

Each script prints its progress and fails when it cannot run.

The test command, which CI runs, is

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the partition through placement with `signoff run --early`
and the floorplan check (and shows that check failing on a deliberately
broken database), and the top's synthesis with `signoff run --early` on its
netlist.
