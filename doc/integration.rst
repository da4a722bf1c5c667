hussar-aar integration notes
============================

hussar-aar is the edge-antialiasing tile resolver of one shader cluster. It
takes four fragments a cycle on a 512-bit valid/ready bus, keeps up to four
surfaces for every pixel of a 32x32 tile, and streams each resolved tile as
256 words on a 128-bit AXI4-Stream. An 8-bit register ring on its own clock
sets the clear color and the depth tolerance and runs the memory test. The
block is a hard macro on ASAP7 at 1.0 GHz, built as four copies of the
partition ``aar_partition`` and the top ``hussar_aar``. You place the top as
one macro between the shader cluster to the north and the tile-memory
interface to the south.

The function at the ports is given in *hussar-aar interface* and the design
in *hussar-aar specification*. Measured figures (timing, IR drop, power,
utilization and chain lengths) are in the status table of the README.

Outline and layers
------------------

The partition is 117.504 um wide and 97.2 um tall. The top's width follows
from four partitions, two 10 um gaps between the pairs, two 4 um gaps beside
the hub and the 62 um hub, which add up to 560.016 um. Each partition's x is
snapped so that its pins lie on the top's M5 tracks, and the die is rounded
up to whole 0.054 um sites, which gives 560.088 um. The height is the
partition's 97.2 um, the 16.2 um spine and one 0.27 um row at the north and
the south edge, 113.94 um.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - signal layers
     - supply pins
   * - ``hussar_aar``
     - 560.088 x 113.94
     - M2 to M7
     - VDD and VSS straps on M9
   * - ``aar_partition``
     - 117.504 x 97.2
     - M2 to M6
     - VDD and VSS straps on M7

The top uses every layer from M1 to M9 over its whole outline, M8 and M9 for
its power grid, so no wire of yours can cross the block. Route around it.

Pins
----

Pins on the north and south edges are on M5, and pins on the west edge on
M4. Spans are measured from the south-west corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
   * - ``clk``, ``rst_n``, ``frag_valid``, ``frag_ready``, ``frag_data``
     - north
     - 249.008 to 311.008, over the hub
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata``,
       ``m_axis_tlast``
     - south
     - 265.728 to 294.288, between the tile buffers
   * - ``ring_*``, ``scan_en``, ``test_mode``, ``scan_in[19:16]``,
       ``scan_out[19:16]``
     - west
     - 98.55 to 113.94, beside the spine
   * - ``scan_in[4p+3:4p]``, ``scan_out[4p+3:4p]``
     - north
     - within 2 um of partition *p*'s own scan pins

The fragment and stream pins both lie in the middle third of the width
(186.7 to 373.4 um). The partitions' scan ports sit over their partitions,
because from the west end they would cross up to 500 um of spine.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - operation
     - scan shift and capture
     - relation
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - core clock
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
     - asynchronous to ``clk``

The block builds its own clock trees from the two clock pins, and you need
no phase relation between them. The port budgets are given in *hussar-aar
specification*, section Port budgets. Each budget counts from the mean
arrival of the port's clock at the block's port registers, not from the
clock pin. Your registers on the other side of a port must therefore see the
clock at the same time as the block's port registers, so balance your clock
tree to the block's insertion delay. The Liberty views include that delay in
their arcs, and the timing reports give it at each corner. The block is
timed for setup at SS and for hold at SS and FF, with 30 ps of setup and
8 ps of hold uncertainty and 5% on-chip variation.

Resets
------

Both resets are active low and assert asynchronously. The block releases
each through a synchronizer in its own clock domain, so their release needs
no timing relation to either clock. Both clocks must run while a reset is
held, because the logic behind it resets synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 40 ``clk`` cycles and 4 ``ring_clk`` cycles
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
   * - both, at power-up
     - overlapping for 4 ``ring_clk`` cycles

At power-up, hold both resets low together for at least these lengths,
because only an overlap of both clears the ring's held configuration.
Release them in either order. After ``rst_n`` rises the block empties every
pixel before it raises ``frag_ready``, as *hussar-aar interface* gives in
its section Resets. The ring
ignores ``ring_in_valid`` for two ``ring_clk`` cycles after ``ring_rst_n``
rises when it is released from a register on ``ring_clk``, or three when the
release is not aligned to ``ring_clk``. If the
first tile is to use a configuration, commit it over the ring while
``rst_n`` is still low.

A core reset ends the stream without ``m_axis_tlast``, so reset the stream's
receiver together with the block. Tie ``scan_en`` and ``test_mode`` to 0 in
operation, or drive them from your test controller with 0 as its idle value.

Power
-----

The top's supply pins are its M9 straps, 2.0 um wide and running north to
south over the whole block, one strap of each net every 6.25 um, placed so
that each bump pad of either net covers three straps of its own net. The M8
straps below them run east to west with the same width and pitch, and they
join the partitions' M7 straps wherever they cross.

The block expects your bumps on a 50 um pitch in two rows, 25 um south and
north of its middle line (y = 31.97 and 81.97 um), eleven to a row from
x = 30.044 um. VDD and VSS alternate along each row and between the rows,
with VDD at the south-west bump, so each net has eleven bumps. Connect every
bump to the M9 straps of its net under its 16 um pad. The sign-off IR
analysis feeds each such strap over its whole run under the pad, at points
2 um apart, from the points that ``scripts/bump_sources.tcl`` writes into
``signoff/hussar_aar_sources.toml`` from the final database. If your bumps
sit elsewhere, the IR reports do not apply and the analysis must be run
again with your positions.

The static drop is held to 3% per rail at 1.25 times the power virus, which
is 2.4% at the workload's own power. Of that, 0.5% is allotted inside the
partition, from its M7 pins, and 1.9% to the top, from the bumps. The drop
between your supply and the bumps is not part of this budget.

Scan
----

The block has 20 scan chains, all shifted at 100 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - 0 to 15
     - partition *p* on chains 4p to 4p+3
     - ``clk``
   * - 16 to 18
     - the top's core flops
     - ``clk``
   * - 19
     - the ring's flops
     - ``ring_clk``

``scan_en`` shifts every chain and is the test enable of every clock gate.
``test_mode`` lets the two reset ports drive the synchronous resets in
capture. The data inverts at every flop of a chain, and the flow writes the
order of each chain to ``build/<level>/scan_chains.txt``. The two flops of
each reset synchronizer are on no chain. They clear with their reset port
and set on the second clock edge after it rises, so model them as non-scan
flops in test generation.

The modes, the test protocol and the coverage gap at the reset synchronizers
are given in *hussar-aar interface*, section Test. In short, change
``test_mode`` only while both reset ports are low, change the reset ports
only while ``scan_en`` is 1, lower ``scan_en`` around every capture edge,
and capture in one clock domain at a time.

Memory test
-----------

Every SRAM has a March C- test in RTL, started over the register ring. The
register map is in *hussar-aar specification*, section Register ring.

1. Write 0x01 to register 0x08. Any tile in progress must end with its
   marker, and the block then resolves and streams it and holds
   ``frag_ready`` low.
2. Read register 0x09 until bits 1:0 read 2 (done) or 3 (aborted, by a core
   reset).
3. Read registers 0x10 to 0x14 for the failing macros, one bit each, and bit
   2 of register 0x09 for any failure.

The test starts once the last tile has been streamed, so it waits for as
long as ``m_axis_tready`` holds that tile back. Its length is given in
*hussar-aar interface*, section Memory test. It ends with every pixel empty,
and ``frag_ready`` rises again.

Hand-off views
--------------

``make handoff`` writes the views of each level to
``build/handoff/<level>/``. You integrate the top. The partition's views are
there for flat timing and for checking the top.

.. list-table::
   :header-rows: 1

   * - view
     - limits
   * - GDS
     - The kit's SRAMs (``fakeregfile_128x64``, ``fakeram_256x128``) have a
       LEF and no layout, so their cells are empty. Merge your memories'
       layouts under these names. The top's GDS holds the partition's.
   * - LEF abstract
     - Outline, pins and obstructions. Every layer that the level uses is
       blocked over its whole outline.
   * - Liberty at SS, TT and FF
     - Timing arcs at the ports alone, one corner a file, written from the
       routed level with its extracted parasitics. The arcs include the
       clock insertion delay. Paths through the SRAMs rest on their
       typical-only views with a 10% derate and are estimates. In the
       partition's views each setup and hold arc is a table over the clock
       and data edges with the partition's 5% derates inside, and each
       clock-to-output arc has a late and an early copy. The copies carry
       the conditions ``scan_en | !scan_en`` and ``!scan_en | scan_en``,
       which always hold, so that OpenSTA keeps both and takes the late
       copy for setup and the early one for hold.
   * - final netlist
     - Kit cells and SRAM instances. Simulate the SRAMs with the project's
       models in ``rtl/macro_models``, because the kit's models do not match
       their LEF and Liberty.
   * - power-connected netlist
     - The final netlist with VDD and VSS on every cell and block, for LVS.
   * - SPEF at each extraction corner
     - ASAP7 has one set of extraction rules, so every corner's SPEF comes
       from the same rules.
   * - SDC for ``func``, ``shift`` and ``capture``
     - In ps and fF. Port delays count from the mean clock arrival at the
       port registers. ``rst_n`` is bounded to one core period into its
       synchronizer's reset pins and, in ``func`` and ``shift``, on to
       ``frag_ready`` and ``m_axis_tvalid``, the ports' output budgets
       included. The paths to the ports run through a flop's clear arc,
       which OpenSTA times only with its preset and clear arcs turned on
       (``sta::set_preset_clr_arcs_enabled 1``). ``ring_rst_n`` reaches
       ``ring_out_valid`` within one core period after that port's 4.0 ns
       output budget, a bound that the project's flat timing and routed ECO
       set and time and that the SDC does not carry, because with the arcs
       off it would match no path.
   * - timing reports
     - Setup and hold of every mode at the sign-off corners.
   * - IR reports
     - Static drop at the power virus's power and at 1.25 times it, with a
       drop map. The SRAMs count at estimates of 3 mW for each
       ``fakeregfile_128x64`` and 7 mW for each ``fakeram_256x128`` at full
       access rate, not at the kit's figures.
   * - activity file
     - The power virus's activity from the testbench's workload run, which
       the power and IR figures use.
   * - manifest
     - Lists every file of the hand-off.

Changes in release 1.3
----------------------

Release 1.3 changes one rule of the fragment port. A lane whose coverage is
33 to 63 is a helper lane, the fragment of a helper invocation, and has no
effect on its pixel, as a fragment with coverage 0 has none. Release 1.2 and
earlier took any coverage above 32 as 32, so a helper lane painted its pixel
as if fully covered. Nothing else changes on the port: a helper lane is still
steered to the partition that owns its pixel and counts toward the beat's
cycles, so ``frag_ready`` behaves as before. Drive 63 for a helper lane, as
the shader cluster does, and never rely on 33 to 63 meaning full coverage.

The change is made by metal only on release 1.2's layout. The outline, the
pins, the partitions, the clock tree and every port budget are those of
release 1.2, so a floorplan and clock tree balanced to release 1.2 stay
valid. Take the 1.3 timing views and netlist, because the top's netlist and
its extracted parasitics differ from 1.2's.

Open items
----------

What is not yet met is listed in the status section of the README and in
``signoff/pending``, each with its figure. Check both before you take a
hand-off, because a view built from a database that is not signed off
carries those misses with it.
