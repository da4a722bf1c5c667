hussar-aar interface
====================

hussar-aar takes fragments from one shader cluster, keeps up to four surfaces
for every pixel of a 32x32 tile, and blends each pixel front to back when you
end the tile. You send fragments four at a time on a 512-bit valid/ready bus,
end each tile with a marker, and receive every resolved tile as 256 words on a
128-bit AXI4-Stream. Clear color, depth tolerance and the memory test are set
over an 8-bit register ring on its own clock. This guide describes what you
see at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``frag_valid``
     - in
     - 1
     - ``clk``
     - a beat is on ``frag_data``
   * - ``frag_data``
     - in
     - 512
     - ``clk``
     - four fragment lanes, lane *n* in bits ``128n+127:128n``
   * - ``frag_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat on this edge
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - a stream word is on ``m_axis_tdata``
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - one quad of resolved pixels
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - last word of a tile
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - the receiver takes the word on this edge
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan enable and test mode, held at 0 in operation (see Test)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - ``clk``, bit 19 ``ring_clk``
     - scan chains

The timing budgets outside the block are listed below. Each counts from the
mean arrival of the port's clock at the block's port registers, and every
port's minimum delay is 0. All of them are against ``clk`` except those of
the ring, of ``scan_in[19]`` and ``scan_out[19]``, and of ``ring_rst_n``,
which are against ``ring_clk``. The functional ports keep their budgets in
the test modes.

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
     - 4.0 ns in and out
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in ``func``
     - 450 ps in and out
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` in ``shift``
     - 4.0 ns in and out
   * - ``scan_in``, ``scan_out``, ``rst_n``, ``ring_rst_n`` in ``capture``
     - 4.0 ns in and out

Outside ``capture`` the reset ports are asynchronous and have no budget.

Fragment input
--------------

A beat is taken on every rising edge of ``clk`` at which ``frag_valid`` and
``frag_ready`` are both high. ``frag_ready`` comes from a register and never
depends on ``frag_valid`` in the same cycle. You can change or withdraw a beat
that has not been taken. ``frag_ready`` can fall in any cycle, and it is
always low in the cycle after a tile-end marker is taken. A beat taken is
never lost except by a core reset.

Each lane carries one fragment, one tile-end marker or nothing:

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
     - in 1/32 of a pixel, 0 to 32; 33 to 63 marks a helper lane
   * - 71:42
     - color
     - linear color, red in 71:62, green in 61:52, blue in 51:42
   * - 127:72
     - reserved
     - write 0

The fields of an empty or reserved lane are ignored. A tile ends with a beat
of its own that holds the marker in lane 0 and empty lanes 1 to 3. The other
fields of a marker lane are ignored. A marker
in any other form is not supported.

Drive a coverage of 33 to 63 (63 is customary) for the fragment of a helper
invocation. From release 1.3 the block takes such a lane as a fragment with
coverage 0, so it has no effect on its pixel, but it is still steered to its
owner and counts toward the beat's cycles as below. Release 1.2 and earlier
took any coverage above 32 as 32.

Pixel (x, y) belongs to partition ``{y[0], x[0]}`` at local index
``{y[4:1], x[4:1]}``, so the four pixels of a 2x2 quad go to four different
partitions. A beat whose fragment lanes have four different owners, in any
lane order, is taken in one cycle. When lanes share an owner, the beat takes
as many cycles as the largest number of lanes with one owner, and
``frag_ready`` stays low for the extra cycles. Each cycle carries the lowest
remaining lane of every owner. A beat with no fragment takes one cycle.

Pixel function
--------------

Every fragment is applied to the surfaces (entries) held for its pixel, up to
four, in the order in which it was taken: beat by beat, and lane by lane
within a beat. The distance in cycles between two fragments for one pixel
makes no difference. The tolerance T is the committed depth tolerance.

1. A fragment with coverage 0 has no effect.
2. An entry matches when ``max(0, depth - T) <= entry.depth <= min(2^24-1,
   depth + T)``. The lowest-numbered matching entry takes the fragment: its
   coverage becomes ``min(32, entry.coverage + coverage)``, its depth stays,
   and it takes the fragment's color only when the fragment's coverage is
   greater than the entry's coverage before the merge.
3. With no match and fewer than four entries, the fragment becomes the next
   entry.
4. With no match and four entries, the weakest entry is replaced when the
   fragment is stronger, and the fragment is dropped otherwise. Greater
   coverage is stronger, and at equal coverage the smaller depth is
   stronger. Of two entries equal in both, the higher-numbered one is weaker,
   and an entry is stronger than a fragment equal to it in both.

Note that the entries of one pixel always lie more than T apart in depth,
because a fragment within T of an entry merges into it. The last two
tie-breaks of rule 4 and the order at equal depth below therefore cannot be
reached within a tile.

At the tile end every pixel is resolved. Its entries are sorted by depth,
nearest first, with the lower-numbered entry first at equal depth. The
remaining coverage R starts at 32, and each entry in turn gets the weight
``w = min(coverage, R)``, after which R drops by w. For each 10-bit channel
the result is ``(sum(w * color) + R * clear + 16) >> 5``. A pixel with no
entry gets the clear color. Every pixel starts the next tile empty.

``model/hussar_aar_model.py`` is the executable form of these rules. The case
set in ``tests/cases`` is generated from it.

Stream output
-------------

``m_axis_*`` follows AXI4-Stream. A word is taken on every rising edge of
``clk`` at which ``m_axis_tvalid`` and ``m_axis_tready`` are both high. Once
``m_axis_tvalid`` is high, it and the word stay unchanged until the word is
taken, unless a core reset intervenes. Every ``m_axis_*`` output comes from
a register, and the block has no ``tkeep``, ``tstrb``, ``tid``, ``tdest`` or
``tuser``.

Tiles come out in the order of their markers, each as 256 words. Word *i*
holds the quad at local index *i*, and ``m_axis_tlast`` is high on word 255
alone. Partition *p* is in bits ``32p+31:32p`` of the word, as shown below for
partition 0.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:30
     - 0
   * - 29:20
     - red
   * - 19:10
     - green
   * - 9:0
     - blue

Word *i* therefore holds the pixels (2a, 2b), (2a+1, 2b), (2a, 2b+1) and
(2a+1, 2b+1) in that order from bit 0, where a is ``i[3:0]`` and b is
``i[7:4]``.

Throughput and turnaround
-------------------------

.. list-table::
   :header-rows: 1

   * - case
     - figure
   * - beats of whole quads (four owners), ``m_axis_tready`` high
     - one beat every cycle, with no stall between a tile's first beat and
       its marker
   * - beats whose lanes each hold a random pixel
     - 17/8 = 2.125 cycles a beat on average, 29 beats in 32 take more than
       one cycle
   * - tile-end marker taken to the next tile's first beat taken
     - at most 272 cycles, with the next beat offered from the next cycle,
       ``m_axis_tready`` high, and at most the previous tile still to be
       streamed at the marker
   * - resolve of one tile
     - 256 cycles, one pixel a cycle in each partition
   * - stream of one tile
     - 256 consecutive cycles with ``m_axis_tready`` high
   * - tile-end marker taken to word 0 of that tile on ``m_axis_*``
     - 276 to 283 cycles, with the stream idle at the marker and
       ``m_axis_tready`` high

The two tile buffers hold the tile being streamed and the next one. When you
stop taking words, the resolve of the tile after them stalls, and then
``frag_ready`` falls. Nothing is lost, and the block resumes at full rate when
``m_axis_tready`` rises.

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. Bytes are counted on cycles
with ``ring_in_valid`` high, so a packet can have idle cycles between its
bytes. Every three bytes form a packet:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count, the block acts when it is 0
   * - 1
     - bit 7 write (1) or read (0), bits 6:0 register address
   * - 2
     - write data, or 0 for a read

A byte that you offer in ``ring_clk`` cycle *n* (``ring_in_valid`` high in
that cycle) is driven on ``ring_out_*`` in cycle *n* + 2, with the hop count
decremented (0 becomes 255) and every other byte unchanged. A packet whose
byte 2 is offered in cycle *n* acts on the rising edge that ends cycle
*n* + 1. A read addressed to this block replaces byte 2 by the register's
value at that edge, so a packet that follows a write reads the new value. An
address with no register reads 0 and ignores writes, as do the unused bits of
the registers below.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - after ``ring_rst_n`` alone
     - after both resets
   * - 0x00 to 0x03
     - clear color shadow, bits 7:0, 15:8, 23:16 and 29:24 (red 29:20,
       green 19:10, blue 9:0, as in a lane)
     - read, write
     - held clear color
     - 0
   * - 0x04, 0x05
     - tolerance shadow, bits 7:0 and 15:8
     - read, write
     - held tolerance
     - 0
   * - 0x06
     - commit: any write copies every shadow register into the held
       configuration and toggles bit 0, which reads back
     - read, write
     - kept
     - 0
   * - 0x08
     - BIST start: a write with bit 0 set requests a memory test
     - write, reads 0
     -
     -
   * - 0x09
     - BIST state in bits 1:0 (0 idle, 1 running, 2 done, 3 aborted), any
       macro failed in bit 2
     - read
     - 0
     - 0
   * - 0x10 to 0x13
     - BIST failures of partition *p* at 0x10+p, macro 2e+bank in bit
       2e+bank
     - read
     - 0
     - 0
   * - 0x14
     - BIST failures of tile buffers 1 and 0 in bits 1:0
     - read
     - 0
     - 0

A core reset alone changes no register except that a running test reads 3
(aborted).

Configuration
~~~~~~~~~~~~~

Write the clear color and the tolerance into the shadow registers, then write
the commit register. The commit copies all six shadow registers at once, so
the core never uses part of one configuration with part of another. The core
takes a committed configuration at the next tile boundary, and every tile uses
one configuration for both its fragments and its resolve. After a commit
whose byte 2 arrives before the marker of tile N is taken, tile N+1 and later
tiles use it. A commit that arrives after the first beat of tile N+1 is taken
applies from tile N+2. One arriving between the two applies to tile N+1 or
tile N+2. Of several commits before one boundary the last one counts.

To have the first tile after a core reset use a configuration, commit it while
``rst_n`` is low. The core copies the held configuration when its reset ends.

Memory test
~~~~~~~~~~~

Write 0x01 to register 0x08 to test all 34 macros: the eight register files of
each partition and the two tile buffers. The write clears the failure
registers, and the state reads 1 (running) from the next packet on. If a tile
is open (a beat other than a marker, empty beats included, has been taken
since the last marker), the block keeps taking beats until that tile's marker,
so you must end the tile. It then holds ``frag_ready`` low, resolves and
streams the tile, runs the test, empties every pixel and raises
``frag_ready`` again. With no tile open, ``frag_ready`` falls a few cycles
after the request reaches the core. The test waits for as long as
``m_axis_tready`` keeps the last tile from being streamed.

Once the block has drained, the test takes at most 2,566 ``clk`` cycles,
most of them for the tile buffers, or at most 2,673 when the start arrives
during the clearing pass that follows a core reset. The state reads 2 (done)
at most 9 ``ring_clk`` cycles after the test ends, and the failure registers then hold one bit for
every failing macro until the next start. The end of the test is a tile
boundary for the configuration, and the next tile starts with every pixel
empty.

Resets
------

Both resets assert asynchronously and are released through a two-stage
synchronizer in their own clock domain. This section describes ``func``, and
the section Test gives what the resets do with ``test_mode`` high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n`` alone
     - 40 ``clk`` and 4 ``ring_clk`` cycles
     - every tile in progress, the tile being streamed, a running memory test
       (state 3)
     - the held configuration, which the core copies again within 46 ``clk``
       cycles after ``rst_n`` rises, and the ring registers
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - the packet in progress, the bytes in flight, the BIST state and
       failures, and the shadow registers, which are reloaded from the held
       configuration
     - the held configuration, the commit toggle, the configuration in use,
       all fragment and stream traffic, a test that is running in the core
   * - both
     - 4 ``ring_clk`` cycles of overlap
     - everything, with clear color and tolerance 0
     -

While ``rst_n`` is low, ``frag_ready`` and ``m_axis_tvalid`` are low from the
moment it falls, so a beat offered in the cycle in which ``rst_n`` asserts is
not taken. A tile being streamed stops without ``m_axis_tlast``, so your
receiver must be reset with the block. After ``rst_n`` rises, the block empties
every pixel and raises ``frag_ready`` at most 135 ``clk`` cycles after
``rst_n`` rises. The first
beat taken then starts a tile like any other.

While ``ring_rst_n`` is low, ``ring_out_valid`` is low and ``ring_in_valid``
is ignored. If ``ring_rst_n`` rises just after the edge that starts
``ring_clk`` cycle *n* (released from a register on ``ring_clk``), the bytes
of cycles *n* and *n* + 1 are ignored and the byte of cycle *n* + 2 is taken
as byte 0 of a packet. A release that is not aligned to ``ring_clk`` can add
one cycle. A packet acts only if ``ring_rst_n`` is still high at the edge
that ends the cycle of its byte 2, and a packet cut by the reset before that
edge is dropped.

Test
----

The block has full scan with 20 chains, and the ports ``scan_en`` and
``test_mode`` set its mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1 GHz, ``ring_clk`` 100 MHz
   * - ``shift``
     - 1
     - 0 or 1
     - both 100 MHz
   * - ``capture``
     - 0
     - 1
     - both 100 MHz

Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15 are
in the partitions (partition *p* on chains 4p to 4p+3), chains 16 to 18 at
the top on ``clk``, and chain 19 holds the ring's flops on ``ring_clk``. The
data inverts at every flop of a chain. Every flop is on a chain except the
two flops of each reset synchronizer.

``scan_en`` shifts the chains and opens every clock gate. In ``capture`` it
is low, so every clock gate and register works on its functional enable. With
``test_mode`` high, ``rst_n`` and ``ring_rst_n`` drive the synchronous
resets directly, in place of their synchronizers, so you control both resets
in ``capture``. ``frag_ready``, ``m_axis_tvalid`` and ``ring_out_valid``
stay gated by the synchronizers' own flops in every mode.

You must keep to three rules:

1. Change ``test_mode`` only while ``rst_n`` and ``ring_rst_n`` are both
   low. Then no reset can pulse when test mode is entered or left.
2. Change ``rst_n`` and ``ring_rst_n`` only while ``scan_en`` is 1.
3. Lower ``scan_en`` before every capture edge and raise it again after it.

The clocks are asynchronous in ``capture`` too, so capture in one clock
domain at a time, or take the flops that receive the crossings between the
two clocks as unknown.

Scan does not test the path from each reset synchronizer through its select
into the synchronous resets, because ``test_mode`` masks it, and the
synchronizers' flops are on no chain. A fault there passes scan. The
functional reset tests (a reset of each domain alone and of both, in RTL
and on the final netlists) cover that path.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - fragments for one pixel in consecutive beats, a few beats apart or in
       lanes of one beat
     - applied in the order taken, beat by beat and lane by lane
   * - lanes of one beat with one owner
     - the beat is split over cycles and the lane order is kept
   * - a commit against a tile in progress
     - applies from the next tile boundary, as given under Configuration
   * - several commits before one tile boundary
     - the last one applies, never a mix of two
   * - a memory test start during an open tile
     - the tile finishes, is resolved and streamed, and the test follows
   * - a memory test start while the first beat of a tile is offered
     - either the beat is taken and its tile must end before the test, or it
       waits for the end of the test, and the order is free
   * - a memory test start while the state reads 1
     - ignored, the running test answers it
   * - a memory test start while ``rst_n`` is low or just released
     - the state reads 3 at once and no test runs
   * - ``rst_n`` during a memory test
     - the test stops and the state reads 3, or 2 when the failures had
       already been captured
   * - ``ring_rst_n`` during a memory test
     - the test runs to its end in the core and the state reads 0, and the
       next start is answered by that test if it still runs, or by a new one
   * - a beat offered in the cycle in which ``rst_n`` asserts
     - not taken
   * - a commit while ``rst_n`` is low
     - kept, copied by the core when its reset ends, and used from the first
       tile
   * - a commit after ``rst_n`` rises and before the first beat is taken
     - used from the first or the second tile
   * - ``ring_rst_n`` during a packet
     - it acts only if the reset comes after the edge that ends the cycle of
       its byte 2
   * - ``rst_n`` and ``ring_rst_n`` close together
     - the configuration is cleared when they overlap for 4 ``ring_clk``
       cycles, kept when one ends more than 3 cycles before the other
       begins, and otherwise either cleared or kept whole
   * - a ring byte in the first cycle after the ring reset delay
     - taken as byte 0 of a packet
