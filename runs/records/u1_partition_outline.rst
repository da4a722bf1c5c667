Partition outline and placement density (run r3)
================================================

Cause
-----

Run r2 routed the partition in a 117.504 x 94.5 um outline, and
``scripts/measure.tcl`` found its cells and macros on 55.1% of the core,
above the 54% target. The outline had been sized from the first placement
with 19% of expected growth, while the port, SRAM clock and hold buffers
added after placement grew the cells by more. The placer also ran at a
fixed density of 0.60 against a free-area utilization of 38%, so it packed
the cells beside the macros and the north pins and left the north-west and
north-centre of the core bare. The densest 5 um bins held 64 to 67% of their
area in cells, and the worst M1 drop clear of the macros sat in that packed
band (1.70 mV at 40, 65 um).

Fix
---

The outline was derived again from r2's routed area (6,083 um2, with 1% for
late buffers 6,120 um2): 358 rows of core at 54% and one inset row at each
edge give 97.2 um, 11,421 um2 of die (goal 11,450 um2). The placement density
is now the standard cells' share of the free core area at global placement
plus ten points, 0.427 for this netlist (``place_density_margin`` in
``flow/aar_partition/setup.tcl``). The derivation is in the floorplan
document, section "Partition outline".

Results
-------

Maps from ``make maps-aar_partition`` (``scripts/maps.tcl``) on the placed
databases, IR at the power virus of ``make ir``:

.. list-table::
   :header-rows: 1

   * - figure
     - r2 (94.5 um, density 0.60)
     - r3 (97.2 um, density 0.427)
   * - densest 5 um bin, placed
     - 67.1%
     - 49.5%
   * - worst M1 drop clear of macros, placed, VDD
     - 1.70 mV at (40, 65)
     - 1.22 mV at (20, 85)
   * - worst drop at a pin, placed, VDD / VSS
     - 2.08 / 2.07 mV (register file pins)
     - 2.08 / 2.07 mV (register file pins)
   * - global-route overflow, placed
     - 0
     - 0
   * - setup at SS, placement parasitics
     - n/a
     - +17.1 ps
   * - utilization routed (``measure.tcl``)
     - 55.1%
     - 53.9%
   * - worst drop routed, VDD / VSS
     - 0.18% / 0.27% (sign-off s5)
     - 0.298% / 0.296% (maps, power virus)

Pictures: ``runs/pictures/maps/aar_partition_r2_place_density.png`` against
``aar_partition_r3_place_density.png``, the VDD drop of both placements, and
the routed r3 drop maps. The r3 placement still leaves the north-west corner
above the scan and memory-test pins nearly empty, because little logic
connects there. The worst drops of both runs are at the register file supply
pins, which the outline does not change.

The r3 route took 1 h 39 min of detailed routing at eight threads on a loaded
machine and ended with 0 violations. Its routing log was later truncated when
an interrupted make restarted the route stage, so the figures above come from
this session's earlier reading of it. One clock gate enable missed setup by
11.5 ps at SS after routing (``_31809_/ENA``); the routed ECO now swaps such
a gate to its LVT twin, which gave +11.8 ps there and 5.6 ps of worst setup
with the flow's constraints.
