IR i2: hot spots at the power virus
===================================

``make maps-<level> MAP_STAGE=6_final`` analyzes the static drop of a routed
level at the power virus's activity, with the top fed from its bump sites
(``scripts/lib/bumps.tcl``) and the partition over the whole of its top grid
layer, and
writes a drop map per rail with the worst 5 um bins of M1 clear of macros.
The known risk was the sort and blend logic packed beside the register files
of the partition.

Partition r4
------------

The drop is even and small. At 52.2 mW the worst VDD drop is 2.09 mV
(0.30%), at the supply pins of the register files, and the worst logic bin
1.31 mV, in the north-west of the core, away from the register files. VSS
reads 2.07 mV and 1.16 mV. Sign-off run s11 reads 1.30 mV (0.19%) against the
partition's share of 0.5%. No local hot spot stands out, so nothing was
changed.

.. list-table::
   :header-rows: 1

   * - rail
     - worst (mV)
     - where
     - worst logic bin (mV)
     - where (um)
   * - VDD
     - 2.09
     - ``entry[3].pair[0].u_regfile.u_macro``
     - 1.31
     - (25, 80) to (30, 85)
   * - VSS
     - 2.07
     - ``entry[0].pair[1].u_regfile.u_macro``
     - 1.16
     - (45, 80) to (50, 85)

Maps: ``runs/pictures/maps/aar_partition_r4_final_ir_vdd.png`` and
``_ir_vss.png``, with density and congestion beside them.

Top t10
-------

The top's run t12 has no routed database, so the maps come from the routed database of run
t10, whose floorplan, grid and bumps t12 shares. At 215.8 mW the drop is not
even. The four partitions' supply pins read 8.0 to 8.6 mV on VDD (up to
1.22%), the spine along the north edge 3 to 5 mV, and the hub's column
between the two tile buffers rises from about 2 mV under its bump at
(280, 82) um to 6.96 mV (0.99%) at its south end, where the stream output's
logic is packed at up to 95% density:

.. list-table::
   :header-rows: 1

   * - rail
     - worst (mV)
     - where
     - worst logic bin (mV)
     - where (um)
   * - VDD
     - 8.58
     - ``u_partition_0`` supply pins
     - 6.96
     - (275, 0) to (280, 5), the hub's south end
   * - VSS
     - 7.17
     - ``u_partition_0`` supply pins
     - 6.12
     - (270, 75) to (275, 80), the hub's column

Sign-off run s10 of t10 read 1.05% on VDD and 0.93% on VSS against the top's
share of 1.9%, so the drop meets its limit with the partition's 0.19% on
top. The hub's south end is the worst point of the top's own logic: its
VDD bump is the one at (280, 82) um, 82 um to the north, the two nearest
VDD bumps of the other row stand over the tile buffers' outer edges, and
the bump plan is the specification's (two rows on a 50 um pitch), so it
cannot gain a bump. The worst point of the whole top, though, is at the
partitions' supply pins, 1.6 mV above it.

Grid variants on t10's routed database
--------------------------------------

To find which part of the grid sets the drop at the hub's south end,
``scripts/ir_grid_variant.tcl`` removed t10's grid, built it again from a
variant of ``flow/hussar_aar/pdn.tcl`` and wrote a copy of the database,
and ``scripts/maps.tcl`` analyzed each copy at the same power virus. The
variants change only the grid and are fit only for this analysis, since
new straps may overlap signal wires. The unchanged script (``base``)
reproduced t10's figures to the microvolt, so the grid is built again
exactly.

.. list-table::
   :header-rows: 1

   * - variant
     - change to pdn.tcl
     - hub's south end, VDD (mV)
     - partitions' pins, VDD / VSS (mV)
     - hub's column, VSS (mV)
   * - ``base``
     - none
     - 6.96
     - 8.58 / 7.17
     - 6.12
   * - ``m7``
     - M7 straps at a 5.4 um pitch in place of 10.8 um
     - 6.46
     - 8.58 / 7.14
     - 5.75
   * - ``m56``
     - M5 and M6 straps at a 1.35 um pitch in place of 2.7 um
     - 5.88
     - 8.56 / 7.15
     - 5.55 (worst bin now at (120, 45))
   * - ``m89``
     - M8 and M9 straps 2.0 um wide at a 5.0 um pitch in place of 6.0 um
       (2.0 um is the layers' maximum width)
     - 5.74
     - 5.42 / 7.81
     - 5.55

Halving the M7 pitch takes 7% off the south end, halving the M5 and M6
pitch 16%, and neither moves the worst point of the die, at the partitions'
pins. The lower layers would give up twice their present share of tracks
(M6 straps would take 43% of the layer) for 1.1 mV at a point that is
already 1.6 mV under the die's worst. The M8 and M9 variant shows where the
drop is set: with the straps at a 5 um pitch, the partitions' VDD pins drop
from 8.58 to 5.42 mV while their VSS pins rise from 7.17 to 7.81 mV, so the
drop at the partitions' pins follows how the straps of each rail fall under
the 16 um bump pads and over the partitions' M7 pins, not the lower grid.
A grid that places each rail's M8 and M9 straps in step with the bump pads
would lower both rails; it was not built, and it changes the top's
floorplan stage and so every later stage. The hub's south end stays at
0.99% on t10 with these figures, within the top's share, and nothing was
changed.

The variants were run with

.. code-block:: text

   LEVEL=hussar_aar ODB=<t10 6_final.odb> PDN=<variant of pdn.tcl> OUTPUT=<copy>.odb \
     openroad -exit -no_init scripts/ir_grid_variant.tcl
   LEVEL=hussar_aar ODB=<copy>.odb OUT=<maps folder> openroad -exit -no_init scripts/maps.tcl

Maps: ``runs/pictures/maps/hussar_aar_t10_final_ir_vdd.png`` and
``_ir_vss.png``, with density and congestion.

Top t14
-------

Run t14 keeps t10's grid and bumps, and its placement is spread more thinly
under the spine junction (record t13_t14). ``make maps-hussar_aar
MAP_STAGE=6_final`` at 214.7 mW gives nearly t10's picture: the partitions'
VDD pins at 8.00 to 8.58 mV (up to 1.225%), the hub's south end at 6.84 mV
(0.98%), VSS at the partitions' pins up to 7.17 mV. Sign-off run s14 reads
1.22% on VDD (8.57 mV) and 0.94% on VSS (6.61 mV) against the top's share of
1.9%, and its own analysis puts the worst VDD pin in the hub's column, at
the clock branch buffer ``clkbuf_branch_0`` at (268.3, 17.8) um, with VSS's
worst at ``clkbuf_branch_8`` beside it. So on t14 the hub's column holds
sign-off's worst point of both rails, at 64% of the share, and it is not
cleared: the variants above show that the lower grid's pitch takes at most
18% off it, and the fix that the M8 and M9 variant points to, straps placed
in step with the bump pads, was not built. Maps:
``runs/pictures/maps/hussar_aar_t14_final_ir_vdd.png`` and ``_ir_vss.png``,
with density and congestion.
