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

**No level is signed off.** Both levels are routed to GDS and have had a
whole `signoff run`: the partition (run s2) fails slack, clocks and
electrical, and the top (run s3) fails structure, crossings, IR, slack,
clocks, electrical and levels; the mutant bars are open at both. Every
failure stands in `signoff/pending` with its figure and cause. Layout
figures come from the flow of commit `840f4e0` (the top's bump sources from
`5064042`) run on this machine on 2026-12-23 and 24, in runs c2, r1, t5, t6,
s2 and s3 of [runs/README.rst](runs/README.rst); the partition's databases
were made by the stage scripts of commit `02bf10d`, whose commands for the
partition are the same. Sign-off excerpts are in
[runs/excerpts](runs/excerpts).

| target (specification) | limit | partition (`aar_partition`, s2) | top (`hussar_aar`, s3) |
|---|---|---|---|
| setup at SS, TT, FF (func) | slack >= 0 at 1.0 GHz | +1.3, +191.9, +241.2 ps | **-509.6, -257.4, -130.5 ps** (test ports to and from `u_partition_3`) |
| setup at SS (shift) | slack >= 0 at 100 MHz | +8.50 ns | +45.1 ps |
| hold at SS, TT, FF (func and shift) | slack >= 0 | +16.7, +5.8, **-0.9 ps** | **-29.7, -22.2, -20.1 ps** |
| flat timing across the hierarchy | slack >= 0 | n/a | **setup -399.9 ps (func SS), hold -9.3 ps (FF)** (`make flat-timing`) |
| DRC, LVS | no class beyond a stock block's; clean | 0 beyond 48,601 stock markers; clean | 0 beyond 213,884 stock markers; clean |
| router violations | 0 | 0 | 0 |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.30% VDD, 0.29% VSS (M7 pins) | **2.19% VDD, 2.22% VSS** (22 bumps) |
| power at the workload | none | 76.0 mW (68.2 mW estimated SRAM) | 329.2 mW |
| clock-pin slew at TT | 60 ps | **143.6 ps** | **155.3 ps** |
| port register skew | 50 ps | **68.5 ps** at SS | 34.7 ps |
| partition utilization | 54% (routed) | **54.7%** with macros | 80.1% with the partitions |
| channels between partitions | at most 12 um | n/a | 9.98 and 10.03 um |
| SLVT share | at most 32% | 0% | 0% |
| tile end to next tile's first beat | at most 272 cycles | 261 cycles | 261 cycles |
| accumulate stall cycles | 0 | 0 | 0 |
| coverage, lines and branches | 90% | 99.6%, 99.6% | 99.8%, 99.3% |
| mutants, all modules | 26 of 30 | **24 of 30** | **25 of 30** |
| scan shift, every chain | pass | 4 of 4 (902 each) | 23 of 23 (16 partition, 3 of 879, 1 of 166) |
| four-state start-up | no unknown control output | pass, 27 checks | pass, 11 checks |

Bold figures miss their limit. The utilization, SLVT and channel figures
come from `scripts/measure.tcl` on the final databases, the scan and
four-state figures from `make scan-sim-<level>` and `make four-state-<level>`
on the final netlists. The SRAM power and the paths through the SRAMs rest
on their typical-only views and are estimates.

### RTL freeze

The RTL is frozen as of this commit. Later RTL changes need a reason from a
report, a review or a failing test. The die of the partition is
117.504 x 94.5 um (11,104 um2), routed at 54.7% utilization with its eight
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
