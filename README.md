# hussar-aar

hussar-aar is the edge-antialiasing tile resolver of a GPU shader cluster. It
takes four 128-bit fragments a cycle, keeps up to four surfaces for every
pixel of a 32x32 tile, and at tile end blends each pixel front to back into
one color that it streams out on AXI4-Stream. It is built on ASAP7 at
1.0 GHz as four identical hardened resolve partitions (`aar_partition`,
eight 128x64 register files each) and a top (`hussar_aar`) with the
crossbar, the spine, two 256x128 tile buffers, the stream output and an
8-bit register ring, 34 SRAMs in all.

![hussar_aar after placement](runs/pictures/hussar_aar_place.png)

![aar_partition after routing](runs/pictures/aar_partition_final.png)

The specification is [doc/specification.rst](doc/specification.rst), the
user's view of the ports and registers [doc/interface.rst](doc/interface.rst),
the floorplan [doc/floorplan.rst](doc/floorplan.rst), the flow
[doc/flow.rst](doc/flow.rst) and the review table
[doc/design_review.rst](doc/design_review.rst).

## Status

**No level is signed off.** The partition is routed to GDS and has had a
whole `signoff run` (run s2), which fails slack, clocks and electrical and
leaves mutants open. The top's clock tree is built and it is being routed;
its whole sign-off run is not done yet. The RTL is frozen (see below).
Layout figures come from the flow of commit `840f4e0` run on this machine on
2026-12-23 and 24 (runs c2, r1, t5 and s2 in [runs/README.rst](runs/README.rst));
the bench figures from the same commit's RTL.

| target (specification) | limit | partition (`aar_partition`) | top (`hussar_aar`) |
|---|---|---|---|
| core clock, setup at SS | 1.0 GHz, slack >= 0 | +1.3 ps func, +8.50 ns shift (s2) | +5.1 ps at the clock tree (t5), routing open |
| setup at FF and TT (func) | slack >= 0 | +241.2 ps FF, +191.9 ps TT (s2) | open |
| hold at SS, TT and FF | slack >= 0 | +16.7 SS, +5.8 TT, **-0.9 ps FF** in func and shift (s2) | +7.3 ps at the clock tree (t5) |
| DRC, LVS | no class beyond a stock block's; clean | 0 DRC beyond 48,601 stock markers; LVS clean (s2) | open |
| router violations | 0 | 0 (s2) | open |
| static IR drop at the workload | 0.5% partition, 1.9% top | 0.30% VDD, 0.29% VSS (s2, ideal M7 pins) | open |
| power at the workload | none | 76.0 mW, 68.2 mW of it estimated SRAM power (s2) | open |
| clock-pin slew at TT | 60 ps | **143.6 ps** on 159 of 3,608 pins (s2) | open |
| port register skew | 50 ps | **68.5 ps** at SS (s2) | open |
| partition utilization | 54% (routed) | **54.7%** with macros (`scripts/measure.tcl`) | n/a |
| channels between partitions | at most 12 um | n/a | 9.98 and 10.03 um (placed) |
| SLVT share | at most 32% | 0% (`scripts/measure.tcl`) | 0% (placed) |
| tile end to next tile's first beat | at most 272 cycles | 261 cycles (s2 goals) | 261 cycles |
| accumulate stall cycles | 0 | 0 | 0 |
| coverage, lines and branches | 90% | 99.6%, 99.6% | 99.8%, 99.3% |
| mutants, all modules | 26 of 30 | **24 of 30** | **25 of 30** |

Bold figures miss their limit and stand in `signoff/pending` with their
causes. The scan shift simulation passes on the partition's final netlist
(4 chains of 902), and so does the four-state start-up (27 checks). Other
open items are listed at the end of [runs/README.rst](runs/README.rst).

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
