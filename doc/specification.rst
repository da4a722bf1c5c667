hussar-aar specification
========================

hussar-aar resolves edge-antialiased tiles for one shader cluster. It takes
four fragments per cycle from the cluster, keeps a short list of surfaces for
every pixel of a 32x32 tile, and at tile end blends each pixel's list front to
back into one color. The resolved tile is streamed out on AXI4-Stream.

The block is built on ASAP7 at 1.0 GHz as two levels. The hardened partition
``aar_partition`` owns a quarter of the tile and is placed four times
(``u_partition_0`` to ``u_partition_3``, west to east). The top
``hussar_aar`` holds the fragment port, the crossbar, the spine, the tile
buffers, the stream output and the register ring. The partition is placed
without parameter overrides.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1.000 ns in ``func``, 10.0 ns in ``shift``
     - everything but the register ring
   * - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns in both modes
     - register ring, asynchronous to ``clk``

In ``shift`` the scan enable and the test mode are held at 1 and both clocks
run at 100 MHz. The partition has ``clk`` alone.

Fragment lanes
--------------

Each 128-bit lane of ``frag_data`` (lane *n* is ``frag_data[128n+127:128n]``)
carries one fragment or one marker.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - kind
     - 0 empty, 1 fragment, 2 tile end, 3 reserved (taken as empty)
   * - 6:2
     - x
     - pixel column in the tile
   * - 11:7
     - y
     - pixel row in the tile
   * - 35:12
     - depth
     - unsigned, smaller is nearer
   * - 41:36
     - coverage
     - in 1/32 of a pixel; values above 32 are clamped to 32 on input
   * - 71:42
     - color
     - linear color, red in 71:62, green in 61:52, blue in 51:42
   * - 127:72
     - reserved
     - must be zero, ignored

A tile-end marker is a beat of its own, in lane 0 with lanes 1 to 3 empty.
A beat that holds a tile-end marker in any other form is not supported. A
fragment with coverage 0 is accepted and has no effect.

Pixel ownership and banks
-------------------------

The owner of pixel (x, y) is partition ``{y[0], x[0]}``, so every fragment of
a 2x2 quad goes to a different partition. Inside its partition the pixel has
the local index ``{y[4:1], x[4:1]}`` (0 to 255). The local index selects
bank ``index[0]`` and macro address ``index[7:1]``.

Entry format
------------

A partition keeps E entries per pixel (E = 4). Entry slot *e* of every pixel
lives in two ``fakeregfile_128x64`` macros, one per bank, so the partition
has 2E = 8 macros, numbered ``2e + bank``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:40
     - depth
   * - 39:34
     - coverage (0 to 32)
   * - 33:4
     - color, as in the lane
   * - 3
     - valid
   * - 2
     - tile epoch
   * - 1:0
     - reserved, written as 0 and ignored

An entry is held when its valid bit is set and its epoch bit equals the
partition's current tile epoch. The epoch toggles at every tile end.

Insert rules
------------

A fragment for a pixel is compared with the entries held for that pixel. The
tolerance T is ``cfg_tolerance``.

1. Match: an entry matches when ``depth - T <= entry.depth <= depth + T``,
   with both bounds saturated to the 24-bit range. Of several matching
   entries the lowest slot wins.
2. Merge: the matching entry takes coverage ``min(32, entry.coverage +
   coverage)``. Its depth is kept. It takes the fragment's color when the
   fragment's coverage is greater than the entry's coverage before the merge,
   and keeps its own color otherwise.
3. Insert: with no match, the fragment fills the lowest free slot.
4. Evict: with no match and no free slot, the weakest entry is replaced when
   the fragment is stronger, and the fragment is dropped otherwise. An entry
   or fragment is stronger when its coverage is greater, or at equal
   coverage when its depth is smaller. At equal coverage and depth the held
   entry is stronger. Of equally weak entries the highest slot is the
   weakest.

Fragments for one pixel take effect in arrival order, whatever their distance
in cycles.

Resolve arithmetic
------------------

At tile end every pixel's held entries are sorted by depth, nearest first,
with the lower slot first at equal depth. With the remaining coverage R
starting at 32, each entry in order gets the weight ``w = min(coverage, R)``
and R drops by w. For each channel the sum
``S = sum(w * color) + R * clear`` is formed, with the remainder R weighting
the clear color, and the channel result is ``(S + 16) >> 5``. A pixel with no
entry resolves to the clear color.

Partition ports
---------------

Every input except ``clk``, ``cfg_*``, ``scan_en``, ``test_mode`` and
``scan_in`` is registered just inside the partition, and every output comes
from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the hub, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable and test mode, buffered only
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, stitched by the flow
   * - ``in_valid``
     - in
     - 1
     - a fragment or tile end is on ``in_*``
   * - ``in_tile_end``
     - in
     - 1
     - the transfer is a tile end
   * - ``in_pixel``
     - in
     - 8
     - local pixel index
   * - ``in_depth``, ``in_coverage``, ``in_color``
     - in
     - 24, 6, 30
     - fragment fields, coverage already clamped
   * - ``in_credit``
     - out
     - 1
     - one input queue entry has been freed
   * - ``in_open``
     - out
     - 1
     - one-cycle pulse: the partition can take the next tile
   * - ``px_valid``
     - out
     - 1
     - a resolved pixel is on ``px_color``
   * - ``px_color``
     - out
     - 30
     - resolved color, pixels in local-index order
   * - ``px_credit``
     - in
     - 1
     - one gather queue entry at the hub has been freed
   * - ``cfg_clear_color``
     - in
     - 30
     - clear color, latched by the partition when its resolve pass starts
   * - ``cfg_tolerance``
     - in
     - 16
     - depth tolerance, changed by the hub only while no fragment is in
       flight
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: run the memory test
   * - ``bist_done``
     - out
     - 1
     - one-cycle pulse: the test and its clearing pass have ended
   * - ``bist_fail``
     - out
     - 2E
     - one bit per macro, valid from ``bist_done`` until the next start

Input queue and credits
~~~~~~~~~~~~~~~~~~~~~~~

The input queue holds 16 transfers. The hub starts with 16 credits for each
partition, spends one for every transfer it sends and regains one for every
``in_credit`` pulse. A tile end takes a queue entry like a fragment.

Tile sequence
~~~~~~~~~~~~~

The insert unit issues one transfer a cycle from the queue. When a tile end
reaches it, the partition lets the last fragment's write land, toggles the
epoch and starts the resolve pass. The pass reads one pixel a cycle, sends it
on ``px_*`` when a gather credit is free, and writes the pixel back as empty.
``in_open`` pulses once during the pass, when so few pixels remain that the
next tile's fragments, released by the hub on the pulse, arrive just as the
last clearing write lands. The insert unit issues no transfer of the next
tile before that write has landed. After a reset the partition runs a
write-only clearing pass over all 256 pixels and then pulses ``in_open``.

Gather credits
~~~~~~~~~~~~~~

The hub's gather queue holds 8 pixels for each partition. The partition
starts with 8 credits, spends one per pixel sent and regains one for every
``px_credit`` pulse.

Memory test
~~~~~~~~~~~

``bist_start`` is sent by the hub only while the partition is idle (no tile
open and no resolve in progress). The partition then tests its 2E macros in
parallel with March C- over all 128 words of each, with solid backgrounds of
all zeros and all ones and a full write mask, and records a failing macro in
``bist_fail``. It then runs the write-only clearing pass and pulses
``bist_done``. A reset during the test aborts it with no ``bist_done``.

Top
---

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
   * - ``clk``, ``rst_n``
     - in
     - 1
     - north, middle third
   * - ``frag_valid``, ``frag_data``
     - in
     - 1, 512
     - north, over the hub
   * - ``frag_ready``
     - out
     - 1
     - north, over the hub
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - out
     - 1, 128, 1
     - south, middle third
   * - ``m_axis_tready``
     - in
     - 1
     - south, middle third
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 1, 1, 8
     - west
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - west
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 20
     - west
   * - ``scan_out``
     - out
     - 20
     - west

Chains 0 to 15 are the partitions' (four each, partition *p* on chains 4p to
4p+3) and chains 16 to 19 are the top's.

Fragment port and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is accepted on a cycle with ``frag_valid`` and ``frag_ready`` high.
``frag_ready`` comes from a register, gated by the asynchronously asserted
core reset. The beat is registered at the hub and its lanes are steered to
their owners. A beat whose non-empty lanes have distinct owners passes in
one cycle. When two lanes have one owner the beat is split over several
cycles, each taking the lowest remaining lanes with distinct owners, so
fragments keep lane order. A tile-end marker goes to all four partitions.
Each transfer needs a credit of its partition.

Tile gate
~~~~~~~~~

After it forwards a tile end, the hub holds ``frag_ready`` low until every
partition has pulsed ``in_open``, then applies a pending configuration to
``cfg_*`` and releases the next tile. After a reset it waits the same way
for the clearing passes.

Tile buffers and stream
~~~~~~~~~~~~~~~~~~~~~~~

The hub gathers the resolved pixels into two ``fakeram_256x128`` buffers.
When every gather queue holds a pixel it writes one word, the quad
``{p3, p2, p1, p0}`` with partition *p* in bits ``32p+31:32p``, each lane
``{2'b00, red, green, blue}``. Word *i* is the quad of local index *i*. One
buffer gathers tile N while the other streams tile N-1 as 256 beats, word 0
first, with ``m_axis_tlast`` on the last. All ``m_axis_*`` outputs come from
registers, and ``m_axis_tready`` reaches a register through at most a few
gates.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``frag_valid``, ``frag_data``
     - input delay 450 ps
   * - ``frag_ready``
     - output delay 500 ps
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - output delay 400 ps
   * - ``m_axis_tready``
     - input delay 500 ps
   * - ring ports
     - 4.0 ns both ways, against ``ring_clk``

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. Bytes are counted on cycles
with ``ring_in_valid`` high, and every three bytes form a packet:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count: the node acts when it is 0
   * - 1
     - bit 7 write (1) or read (0), bits 6:0 register address
   * - 2
     - write data, or 0 for a read

The block forwards every byte to ``ring_out_*`` two ``ring_clk`` cycles
later with the hop count decremented (0 becomes 255). On a read addressed to
this block the third byte is replaced by the register's value. An address
with no register reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - 0x00 to 0x03
     - clear color, bits 7:0, 15:8, 23:16 and 29:24
     - read, write (shadow)
   * - 0x04, 0x05
     - depth tolerance, bits 7:0 and 15:8
     - read, write (shadow)
   * - 0x06
     - commit: a write copies the shadow registers into the held
       configuration and toggles the commit toggle; bit 0 reads the toggle
     - read, write
   * - 0x08
     - BIST start: a write with bit 0 set requests a memory test
     - write
   * - 0x09
     - BIST state in bits 1:0 (0 idle, 1 running, 2 done, 3 aborted), any
       macro failed in bit 2
     - read
   * - 0x10 to 0x14
     - BIST failures, one bit per macro: partition *p* in register 0x10+p
       (macro 2e+bank in bit 2e+bank), tile buffers in bits 1:0 of 0x14
     - read

The core applies a committed configuration at the next tile boundary. At a
core reset the core copies the held configuration when its reset ends. The
held configuration and the commit toggle are reset only while both resets
are asserted, so a reset of either domain alone keeps the configuration.
After both resets the clear color and the tolerance are 0.

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through
a two-stage synchronizer in their own domain. ``rst_n`` must be held low for
at least 40 ``clk`` cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles. A reset of both together must overlap for at
least 4 ``ring_clk`` cycles to clear the held configuration.
