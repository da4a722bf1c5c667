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

Both levels are synthesized, scan-inserted and placed on their floorplans at
1.0 GHz. Clock trees, routing, GDS and a whole sign-off run are not done
yet, so **no level is signed off**. The layout figures below come from the
RTL and flow of commit `9fefce8`, which later commits leave unchanged, and
the bench figures from the final commit of the same day, all run on this
machine on 2026-12-23.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz | placed at SS, worst setup slack +16.2 ps (partition), +42.9 ps (top) | `make place`, placement parasitics, 5% OCV, 30 ps uncertainty, ideal clock |
| hold at SS and FF | no violation | not measured (no clock tree yet) | open |
| fragment input delay | 450 ps | in the SDC, passes `signoff --early` sdc | `signoff run signoff/hussar_aar.toml --early build/hussar_aar/1_synth.v` |
| stream output delay | 400 ps | in the SDC, passes `signoff --early` sdc | same |
| ring port delay | 4.0 ns | in the SDC, passes `signoff --early` sdc | same |
| partition utilization | 54% (routed) | 48.7% placed, with macros | `scripts/check_floorplan.tcl` on `3_place.odb` |
| channels between partitions | at most 12 um | 9.98 and 10.03 um; partition to hub 4.0 um | `scripts/check_floorplan.tcl` |
| SLVT share | at most 32% | 0% (partition 22,161 cells, top 12,458 cells placed) | `scripts/check_floorplan.tcl` |
| static IR drop at 1.25 x power virus | 3% per rail (0.5% partition, 1.9% top) | estimate at the workload power: 0.30% partition (VDD), 1.28% top (VSS), vectorless, typical SRAM figures | `make ir` on the placed databases |
| tile end to next tile's first beat | at most 272 cycles | 261 cycles | bench `+test=workload` |
| accumulate stall cycles | 0 | 0 | bench `+test=workload` |
| cells | about 24,000 a partition, 15,000 at the top | 18,737 and 8,911 synthesized; 22,161 and 12,458 placed | `build/*/1_synth_stat.rpt`, `3_place.odb` |

The bench's eleven runs pass on the RTL. The mutant bars are not met yet
at either level (top 25 of 30 caught over all modules, partition 24 of 30,
bar 26), and both stand in `signoff/pending` with their survivors' causes.
Other open items, each with its figure and cause, are listed at the end of
[runs/README.rst](runs/README.rst).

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
