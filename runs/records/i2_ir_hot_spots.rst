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
top. The hub's south end is a local hot spot nonetheless: the nearest VDD
bumps lie 50 um and more from it, and its column between the tile buffers is
fed only by the core grid's straps. Straps on M8 and M9 at a finer pitch over
the column, or a bump row at its south end, are the fix. Either changes the
top's floorplan stage, and no rebuild was run for it, so the hot spot stays
open with these figures.

Maps: ``runs/pictures/maps/hussar_aar_t10_final_ir_vdd.png`` and
``_ir_vss.png``, with density and congestion.
