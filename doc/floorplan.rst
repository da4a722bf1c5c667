Floorplan and power grid
========================

hussar-aar is a row of five columns under a spine. The four partitions and the
hub sit side by side along the south edge, and the spine runs the full width
above them. This page gives the outlines, the placement of macros and pins, and
the power grids of both levels, with the figures they were derived from. The
scripts are ``flow/<level>/floorplan.tcl`` and ``flow/<level>/pdn.tcl``, run by
``make floorplan``.

Partition
---------

Outline
~~~~~~~

The partition is 117.504 um wide and 97.2 um tall, 11,421 um\ :sup:`2`,
inside the die goal of 11,450 um\ :sup:`2`. The width follows from the
block. Four partitions, two 10 um gaps, two 4 um gaps and the 62 um hub fill
560 um, which leaves 117.5 um for each partition. It is rounded to 612 times
0.192 um, a common multiple of the M5 and M7 track pitches, so that the pins
of every copy land on the top's tracks.

The height is set for 54% utilization on the routed partition, macros
included, as ``scripts/measure.tcl`` measures it. The first outline, 94.5 um
tall, was derived from the first placement and an expected growth of 19%.
Routed (run r2), its cells and macros covered 6,083 um\ :sup:`2`, 55.1% of
its 11,040.7 um\ :sup:`2` core, because the port, SRAM clock and hold buffers
added after placement grew the cells more than expected. With about 1% more
for late buffers, 6,120 um\ :sup:`2` needs 11,333 um\ :sup:`2` of core at
54%, or a core 96.45 um tall. That is rounded up to 358 rows of 0.27 um
(96.66 um), and the rows start and end one row height inside the die, so that
the outer rails lie inside it, which gives 97.2 um.

The placement density is set from the same figures rather than a stock value.
At global placement the standard cells fill 32.7% of the core area that the
macros leave free, and the placer is given that share plus 10 points (0.427),
the room taken later by the tree, the repairs and the port and SRAM clock
buffers. At the stock density of 0.60 the placer packed the cells beside the
macros and along the pins and left the north-west and north-centre of the
core bare.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 117.504 x 97.2 um, 11,421.4 um\ :sup:`2`
   * - core
     - 117.504 x 96.66 um, 358 rows, 11,358.0 um\ :sup:`2`
   * - macros
     - 8 ``fakeregfile_128x64``, 2,247 um\ :sup:`2`
   * - placement density
     - 0.427, from 32.7% of the free area
   * - utilization after routing (run r3)
     - 53.9% with macros, 42.5% of the free area

Entry macros
~~~~~~~~~~~~

The eight macros stand in a row along the south edge, two for each entry slot.
The script finds them by master and takes them in name order, which is
``2e + bank``. The pins of ``fakeregfile_128x64`` are all on the west edge of
its LEF, so bank 0 is mirrored (``MY``) to face east and bank 1 stays in
``R0`` facing west. The two macros of a slot face each other across a pin
channel, where their shared write data, mask and address and the hold buffers
of the inputs are placed. The backs of neighbouring pairs abut.

The pairs repeat every 29.376 um, a quarter of the width, so the outer macros
sit flush with the west and east core edges and no short row is left beside
them. Each pin channel is 12.656 um wide, of which 10.656 um hold rows after
the 1 um halo on each side. The macros stand 0.288 um above the die edge, the
first multiple of the M4 pitch inside the core, so that their M4 pins stay on
track. Rows above the macros start after a 1.08 um halo.

Taps are placed with the platform's cell and distance (``TAPCELL_ASAP7_75t_R``,
25 um). Every row segment, the channels included, gets a tap cell at each end.

Pins
~~~~

All pins are on the north edge, on M5, facing the spine. They are grouped by
interface from the hub end westward, and each group is spread evenly over its
share of the edge. The hub end is the east end. The two eastern copies are
mirrored at the top, so every partition has its ``in_*`` pins next to the hub.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge span (um from the west corner)
   * - ``in_*``, ``rst_n``
     - 73
     - 82.3 to 117.5
   * - ``px_*``, ``clk``
     - 33
     - 56.4 to 82.3
   * - ``cfg_*``
     - 46
     - 21.2 to 56.4
   * - ``bist_*``
     - 10
     - 9.4 to 21.2
   * - ``scan_*``, ``test_mode``
     - 10
     - 0 to 9.4

Power grid
~~~~~~~~~~

The partition routes signals on M2 to M6 and offers VDD and VSS as M7 straps,
which are its supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch of each net (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, also over the macros
     - 0.12
     - 1.35
   * - M6
     - horizontal straps
     - 0.288
     - 2.7
   * - M7
     - vertical straps, supply pins
     - 0.544
     - 5.4

The macros' supply pins are horizontal M4 bars across the macro. A macro grid
runs the M5 straps over each macro and drops vias from M5 to every M4 bar. The
vias between M6 and M7 use a cut pitch of 0.078 um, because the default
arrays break the deck's V6 spacing.

The drop allowed inside the partition is 0.5% of 0.7 V, 3.5 mV, measured from
the M7 pins. The drop at a cell is set by the current density J of the logic
around it and the resistance of the path from the rails up to M7. Most of it
is in the M2 to M5 via stack (three single cuts, about 46 ohm), which carries
the current of a 0.54 um by 1.35 um patch, and in the M6 straps, which carry
current up to 2.7 um sideways to the next M7 strap. With the pitches above the
path comes to about 66 ohm um\ :sup:`2`, so 3.5 mV allows a local density of
about 53 uA/um\ :sup:`2` (37 uW/um\ :sup:`2`). That is about ten times the
average density of the partition's logic at the power virus. With the
platform's pitches (5.4 um on M5, 10.8 um on M7) the same path is about 164
ohm um\ :sup:`2`, which leaves too little room for the dense sort and blend
logic beside the macros. Each macro draws
3 mW, which enters through about six M5 straps of each net.

Top
---

Outline
~~~~~~~

The top is 560.088 um wide and 113.94 um tall, 63,816 um\ :sup:`2` inside the
die goal of 64,000 um\ :sup:`2`. The height is the partition's 97.2 um, the
16.2 um spine and one row of 0.27 um at each edge. The partitions stand on the
core's south edge (y = 0.27 um), and the spine strip above them is 16.2 um
tall. The die width is rounded up to whole sites past P3.

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - orientation
   * - ``u_partition_0``
     - 0 to 117.504
     - ``R0``
   * - ``u_partition_1``
     - 127.488 to 244.992
     - ``R0``
   * - hub
     - 249.008 to 311.008
     -
   * - ``u_partition_2``
     - 315.0 to 432.504
     - ``MY``
   * - ``u_partition_3``
     - 442.536 to 560.04
     - ``MY``

The gaps are 9.984, 4.016, 3.992 and 10.032 um, so no channel is wider than
12 um. The x of each partition is set from the partition's width and then
snapped, so that its M5 pins lie on the top's M5 tracks. A mirrored copy needs
its east edge half a pitch off the grid, which leaves the M7 supply straps of
P2 and P3 off the M7 tracks. Those straps carry no signal wires.

The hub holds the two tile buffers (``fakeram_256x128``, 16.72 x 84 um) against
its west and east sides, standing on the south edge. Their pins are all on the
west edge of the LEF, so TB0 is mirrored to face east and TB1 faces west. The
logic channel between them is 28.56 um wide and runs from the crossbar under
the fragment pins down to the stream output. A 2 um halo on every block
removes the rows of the 4 um gaps beside the hub, which could hold nothing but
taps.

The top's placement density is set from its own figures too. Its standard
cells fill 11.3% of the free area when the placer starts, after the scan
flops are swapped in, and the placer is given that share plus 30 points
(0.413). At the stock 0.60 (runs t10 to t13) the placer filled the 10 um
bins of the hub under the spine junction, north of the tile buffers, to 64
to 66%, the clock stage's buffers and the scan inputs' hold buffers took
them to 89 to 91%, and the global route saturated the junction: the hold
repair's incremental route stopped there (GRT-0232, run t11), and with less
capacity held back, detailed routing could not clear it (run t12). At 0.413
the same bins hold 46 to 49% after placement (run t14).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span (um)
   * - ``frag_valid``, ``frag_ready``, ``frag_data``, ``clk``, ``rst_n``
     - north
     - over the hub, 249.0 to 311.0
   * - ``m_axis_*``
     - south
     - between the tile buffers, 265.7 to 294.3
   * - ``ring_*``, ``scan_en``, ``scan_in[19:16]``, ``scan_out[19:16]``,
       ``test_mode``
     - west
     - beside the spine, 98.5 to 113.9
   * - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - north
     - over the scan pins of partition k, within 2 um of them

The stream pins lie inside the middle third (186.7 to 373.4 um), where the
south edge is not covered by a partition.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7 and keeps M8 and M9 for power.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch of each net (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps
     - 0.12
     - 2.7
   * - M6
     - horizontal straps
     - 0.288
     - 2.7
   * - M7
     - vertical straps, outside the partitions
     - 0.544
     - 10.8
   * - M5, M7
     - extra straps in the hub's logic column, from its south edge to the
       tile buffers' north edge
     - 0.12, 0.544
     - 2.7, 10.8, halfway between the core's own
   * - M8
     - horizontal straps over the whole block
     - 2.0
     - 6.25
   * - M9
     - vertical straps over the whole block, supply pins
     - 2.0
     - 6.25

The M8 and M9 straps are placed from the bump plan. Their pitch of 6.25 um
divides the bump pitch, and each net's straps stand a quarter pitch off the
pad centres (on M9 VDD to the west and VSS to the east, on M8 VSS to the
south and VDD to the north), so that every pad covers the same three straps of
its own net on each layer. The M8 straps cross the partitions' M7 pins and
join them with vias wherever they cross. Cut pitches are 0.078 um from M6 to
M8 and 0.114 um from M8 to M9.

The grid's share of each layer, from ``scripts/grid_share.tcl`` on the
floorplan:

.. list-table::
   :header-rows: 1

   * - layer
     - core
     - hub column
   * - M1, M2
     - 1.3%
     - 6.0%
   * - M5
     - 2.6%
     - 13.3%
   * - M6
     - 5.7%
     - 21.3%
   * - M7
     - 7.5%
     - 17.9%
   * - M8
     - 61.7%
     - 61.7%
   * - M9
     - 63.6%
     - 64.5%

The bumps lie on a 50 um pitch in two rows, 25 um above and below the middle
of the block (y = 31.97 and 81.97 um), eleven to a row from x = 30.044 um.
VDD and VSS alternate along each row and between the rows, so each net has
eleven bumps. Each bump feeds the straps of its net under its 16 um pad.

At the power virus the block draws about 227 mW: 51.2 mW for each partition
(24 mW of macros and 27.2 mW of logic), 14 mW for the tile buffers and 7.9 mW
for the top's own logic. That is 324 mA, or 29 mA for each VDD bump. The drop
allowed at the top is 1.9% of 0.7 V, 13.3 mV, from the bumps to the partition
pins and the top's cells.

Most of that drop is in M8 and M9, where the current spreads from each pad.
For a pad of radius a that feeds a region of radius b with uniform load, the
drop is about I R/(2 pi) (ln(b/a) - 1/2), where R is the sheet resistance of
the net's straps. Straps of 2.0 um need 1.0 um of spacing, so a pitch of 6.25 um
gives each net 32% of the layer and R is about three times the layer's own
(0.4 ohm per square on M9, 0.34 on M8), about 1.2 ohm per square. With a = 8 um and
b = 42.5 um (the block's area over eleven bumps), a bump of 29 mA drops
5.9 mV, 0.85%. Straps of 1.6 um every 10.8 um would hold 15% of the layer and
drop more than twice as much.

IR estimate
-----------

``scripts/ir_estimate.tcl`` estimates the static drop of a level on its
floorplan or placement, at the typical corner and 0.7 V. Every input toggles
in half of the cycles, tie outputs never toggle, each macro draws its figure
from the specification, and at the top each partition draws its own estimate.
The partition is fed over its M7 pins and the top from the bumps above. Run it
from the repository root after the partition's estimate:

.. code-block:: sh

   LEVEL=aar_partition IR_STAGE=3_place openroad -exit -no_init -threads 4 scripts/ir_estimate.tcl
   LEVEL=hussar_aar IR_STAGE=2_floorplan openroad -exit -no_init -threads 4 scripts/ir_estimate.tcl

It writes ``build/<level>/ir_<stage>.txt`` and the voltage of every supply pin,
and fails when a net's drop is over the level's share.

.. list-table::
   :header-rows: 1

   * - level and stage
     - power (mW)
     - VDD drop
     - VSS drop
     - share
   * - partition, placed
     - 51.2
     - 0.30%
     - 0.30%
     - 0.5%
   * - top, floorplan
     - 220
     - 1.12%
     - 1.34%
     - 1.9%
   * - top, placed
     - 227
     - 1.12%
     - 1.34%
     - 1.9%

The two levels' drops add to 1.64% on VSS, inside the 2.4% that the
specification allows at the workload's own power. These figures are estimates. The clock is ideal before the tree is built, so
the clock tree's power is missing, and the macros have only a typical view.
At the top the analysis takes each partition's current at one node near its
centre, which is where the worst drop of the top appears. Sign-off measures
the drop again with the power virus's own activity.
