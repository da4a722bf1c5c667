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
     - 1.000 ns in ``func``, 10.0 ns in ``shift`` and ``capture``
     - everything but the register ring
   * - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns in every mode
     - register ring, asynchronous to ``clk``

The block has three modes, set by ``scan_en`` and ``test_mode``.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``ring_clk``
     - use
   * - ``func``
     - 0
     - 0
     - 1 GHz
     - 100 MHz
     - operation
   * - ``shift``
     - 1
     - 0 or 1
     - 100 MHz
     - 100 MHz
     - loading and unloading the scan chains
   * - ``capture``
     - 0
     - 1
     - 100 MHz
     - 100 MHz
     - stuck-at capture, with both reset ports driven by the tester

The ``shift`` constraints hold the scan flops' scan-enable pins at 1 and
leave the ``scan_en`` and ``test_mode`` ports free, because OpenSTA passes no
clock edge through a clock gate whose test enable is held at 1. The partition
has ``clk`` alone and no ``test_mode`` port, so its modes set only
``scan_en`` and the clock period.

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
     - in 1/32 of a pixel, 0 to 32; 33 to 63 marks a helper lane
   * - 71:42
     - color
     - linear color, red in 71:62, green in 61:52, blue in 51:42
   * - 127:72
     - reserved
     - must be zero, ignored

A tile-end marker is a beat of its own, in lane 0 with lanes 1 to 3 empty.
Kind 2 counts only in lane 0. The other lanes of a tile-end beat are
ignored, and kind 2 in lanes 1 to 3 is taken as empty. The other fields of
a marker lane are ignored. A fragment with coverage 0 is accepted and has no
effect.

The shader cluster marks the fragment of a helper invocation with a
coverage of 33 to 63 (it drives 63). Such a helper lane is taken as a
fragment with coverage 0: it is steered to the partition that owns its pixel
and counts toward the beat's cycles like any other fragment, and it changes
no entry. Up to release 1.2 a coverage above 32 was taken as 32.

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

E is set at 4, within the accepted 3 to 5. At the first synthesis the
partition counted 18,631 cells and the top 8,911, and after placement with
scan, repair and taps 22,161 and 12,458. Four partitions and the top then
place about 101,000 cells against the estimate of 111,000. E = 5 would bring
the partition nearer its 24,000-cell estimate, but it needs ten macros a
partition (42 in the block, not 34), and five macro pairs do not fit the
partition's width, so E stays at 4.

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
partition's current tile epoch. A slot that holds no entry reads as all
zeros, because the reset clearing pass, the resolve pass and the clearing
pass after a memory test all write zeros. The epoch toggles at every tile end.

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

Partition pipeline
------------------

The insert unit takes one transfer a cycle from the input queue and passes
it through four stages. For a transfer that leaves the queue in cycle *n*:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - *n*
     - issue
     - read of the E macros of bank ``pixel[0]`` at address ``pixel[7:1]``,
       saturated bounds ``depth - T`` and ``depth + T``, pixel compared with
       the transfers in capture, decide and write
   * - *n* + 1
     - capture
     - the pixel's E entries registered, from the read data or a bypass
   * - *n* + 2
     - decide
     - insert rules applied, new entries registered
   * - *n* + 3
     - write
     - the changed slot written

``cfg_tolerance`` is registered at the partition's edge and the copy is
used in the issue stage, so the port must not change while a fragment is
queued or in the pipeline. The hub changes it at least six cycles before the
next tile's first fragment can issue.

Bypass
~~~~~~

A read misses the writes of the fragments up to three cycles ahead of it,
and the read data of a word written at the same edge is never used. A
fragment takes the entries of the youngest fragment ahead of it for the
same pixel as follows. Cycles without a transfer count, so the distance is
in cycles at the issue stage.

.. list-table::
   :header-rows: 1

   * - cycles ahead
     - entries taken
     - in stage
   * - 1
     - the decide stage's own result of the previous cycle
     - decide
   * - 2
     - the entries in the write stage
     - capture
   * - 3
     - the entries written in the previous cycle, kept for one more cycle
     - capture
   * - 4 or more
     - the read data
     - capture

In each cycle the decide stage also compares the transfer in capture with
every entry that its own result can hold, and registers these compares
with the result. A fragment one cycle behind on the same pixel uses the
registered compares, and any other fragment uses the compares of its
captured entries. Only this 2:1 select waits for the one-cycle loop.

Writes
~~~~~~

A fragment changes at most one slot, and only that slot's macro is
written, with the whole entry and a full bit mask, so ``wr_mask`` is always
all ones. A merge writes its slot even when the values stay the same. A
dropped fragment, a fragment with coverage 0 and a tile end write nothing.
A written entry has its reserved bits at 0.

Input queue
~~~~~~~~~~~

The port register takes a transfer at the end of the cycle in which it is
on ``in_*``, the 16-entry storage takes it one cycle later, and a head
register takes the oldest stored transfer whenever it is empty or popped.
A transfer on ``in_*`` in cycle *p* can therefore leave the queue in cycle
*p* + 3 at the earliest. One transfer leaves per cycle. ``in_credit`` is
high in the cycle after a transfer moves from storage to the head register,
so the hub's 16 credits count the storage alone. A transfer sent without a
credit is not supported.

Controller
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - macros
     - queue
     - next state
   * - clear, after reset
     - clearing pass
     - held
     - run, with ``in_open``
   * - run
     - insert unit
     - one transfer a cycle
     - tile when a tile end leaves the queue, test when a test request is
       held and the queue and the pipeline are empty
   * - tile
     - insert unit drains, then the resolve pass
     - held
     - run after the resolve unit's ``done``
   * - test
     - memory test
     - held
     - scrub when the test ends
   * - scrub
     - clearing pass
     - held
     - run, with ``bist_done``

A clearing pass writes all 2E macros at one address a cycle, with every
entry 0 and a full mask, for 128 cycles. It sends no pixels. ``rst_n`` is
registered at the port, so one low cycle resets the partition, and
``in_open`` is high 129 cycles after the first cycle with ``rst_n`` high.

A tile end leaves the queue in cycle *n* like a fragment and holds the
queue. It reaches the write stage in cycle *n* + 3, one cycle after the
write of the last fragment, and the resolve unit's ``start`` is high in
that cycle. The epoch toggles at the end of that cycle, so the resolve pass
gets the epoch of the tile that ends. The next tile's first transfer leaves
the queue in the cycle after ``done``, even when gather credits have slowed
the read pass. ``in_open`` is the resolve unit's ``open`` delayed by one
register. The partition sets ``OPEN_LEAD`` to 12, so without gather stalls
``in_open`` is high 10 cycles before ``done``. At the ports, ``in_open`` is
then high in the same cycle as ``px_valid`` of local pixel 239, and the
tile's last 16 pixels follow in the next 16 cycles. When the read pass has
waited for gather credits, ``in_open`` can come earlier, but never after
``px_valid`` of pixel 239, and always at least 5 cycles before ``px_valid``
of pixel 244.

With the hub's latencies (2 cycles from a beat's acceptance to ``in_*``, and
4 cycles from ``in_open`` to the next transfer on ``in_*``), the next tile's
first transfer reaches the queue 4 cycles before ``done``, and 5 transfers
wait in the queue when the tile end arrives. The turnaround is then 261
cycles, 11 below the bound of 272. Any ``OPEN_LEAD`` from 7 to 17 gives the
same 261 cycles with no accumulation stall. Below 7 the insert unit waits
for the first transfer, and above 17 the hub can run out of credits before
the first one returns.

``bist_start`` is registered at the port and held as a request until the
partition is in run with an empty queue and an empty pipeline, so a request
during the clearing pass after reset waits for its end. The test then
starts, and after the scrub pass ``bist_done`` is high 907 cycles after
``bist_start`` when the partition was idle. After a start during the
clearing pass, the test starts in the cycle in which ``in_open`` is high or 2
cycles after ``bist_start``, whichever is later. With no transfer queued,
``bist_done`` therefore comes 905 cycles after the ``in_open`` of the
clearing pass or 907 cycles after ``bist_start``, whichever is later. A
start while ``rst_n`` is low, or in the first cycle with ``rst_n`` high, is
lost, because the port register is still in reset. No ``in_open`` follows a
test, and the tile opened before it stays open. ``bist_fail`` is the memory
test's register, valid from ``bist_done`` until the next test starts. A
reset in any state returns the partition to clear.

Partition ports
---------------

Every input except ``clk``, ``cfg_clear_color``, ``scan_en`` and ``scan_in``
is registered just inside the partition, and every output comes from a
register. ``cfg_clear_color`` goes straight to the register that latches it
at the start of a resolve pass.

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
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and the test enable of every clock gate, buffered
       only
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

The hub sends ``bist_start`` only when no tile is open or in flight. A
start that arrives during the clearing pass after a reset is held by the
partition until that pass has ended. The partition then tests its 2E macros in
parallel with March C- over all 128 words of each, with solid backgrounds of
all zeros and all ones and a full write mask, and records a failing macro in
``bist_fail``. It then runs the write-only clearing pass and pulses
``bist_done``. A reset during the test aborts it with no ``bist_done``.

Resolve pipeline
~~~~~~~~~~~~~~~~

The resolve unit reads one pixel a cycle and sends its color seven cycles
later. You can start a pass in any cycle from the ``done`` pulse of the
previous pass on, because each pixel carries the clear color and the epoch
of its own pass. The table gives the stages of a pixel whose read is issued
in cycle *n*.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - *n*
     - issue
     - ``rd_en`` with ``rd_pixel``, when a place is free
   * - *n* + 1
     - clear
     - ``clear_en`` with ``clear_pixel``, macro read data valid
   * - *n* + 2
     - capture
     - entries registered as read
   * - *n* + 3
     - order
     - held test, depth compare of every pair of slots
   * - *n* + 4
     - sum
     - coverage ahead of each entry, visible and cut entries, each entry's
       coverage times its color
   * - *n* + 5
     - select
     - weight and color of the cut entry or of the clear color, sum of the
       visible products plus 16
   * - *n* + 6
     - blend
     - product of the selected weight and color
   * - *n* + 7
     - send
     - ``px_valid`` and ``px_color``, or the pixel waits in the output queue

The unit forms the sum of the section "Resolve arithmetic" without moving
any entry. Coverage counts only for a held entry. For each entry, P is the
coverage of the held entries ordered ahead of it (smaller depth, or equal
depth and a lower slot) and Q is P plus its own coverage. An entry with
Q at most 32 is visible and is weighted by its coverage. An entry with P
below 32 and Q above 32 is the cut entry and is weighted by 32 minus P.
At most one entry is cut. When the total coverage is below 32, no entry is
cut and the clear color is weighted by 32 minus the total. Every other
entry has weight 0. This gives exactly the weights of the front-to-back
rule for any 6-bit coverage, so a corrupt entry with coverage above 32 is
resolved by the same rule.

The clear color and the epoch are sampled on ``start``. The epoch is used
in the order stage and the clear color in the select stage, and each is
moved to its stage just ahead of the pass's first pixel.

The unit keeps two counters, reset with the partition.

.. list-table::
   :header-rows: 1

   * - counter
     - reset value
     - spent
     - returned
   * - places
     - 14
     - by every read
     - by every ``px_credit`` pulse
   * - gather credits
     - 8
     - by every ``px_valid``
     - by every ``px_credit`` pulse

A read is issued only while a place is free. The 14 places are the 8
entries of the gather queue and the 6 entries of the unit's output queue,
so a pixel that finds no gather credit waits in the output queue and the
pipeline never stalls. At one pixel a cycle, ``px_credit`` for a pixel
must be high no more than 6 cycles after its ``px_valid``, counted at the
resolve unit. The read pass then takes 257 cycles from ``start`` to
``done``. With 7 cycles it takes 288.

``done`` is high with the clearing write of pixel 255, one cycle after its
read, and the insert unit may issue in the next cycle. ``open`` is high in
the cycle after the read of pixel 256 minus ``OPEN_LEAD`` is issued, so
without stalls it comes ``OPEN_LEAD`` minus 1 cycles before ``done``.
``OPEN_LEAD`` is a parameter of the unit with a default of 12, and it can
be set from 1 to 256. A reset stops the pass and drops the pixels in
flight, and the counters return to their reset values, so the gather
queues must be reset with the partition.

Partition memory test sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test runs March C- on all 2E macros of the partition at once,
through the wrappers' test ports. It reads each word on the read port and
writes the same word on the write port one cycle later, while the next
word is read. Each element walks the 128 words and then idles for one
cycle, so the last write of an element lands before the next element reads
that word. A read is never issued to a word that is written in the same
cycle.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - 0
     - up
     - write all zeros
   * - 1
     - up
     - read all zeros, write all ones
   * - 2
     - up
     - read all ones, write all zeros
   * - 3
     - down
     - read all zeros, write all ones
   * - 4
     - down
     - read all ones, write all zeros
   * - 5
     - up
     - read all zeros

Every write has the full mask. Each macro's whole word is compared with
the expected value in the cycle after the read, and a mismatch sets that
macro's bit in ``fail``. The test makes 640 reads and 640 writes per macro.
With ``start`` high in cycle *n*, ``busy`` and ``bist_mode`` are high from
cycle *n* + 1 and fall in cycle *n* + 776, when ``done`` is high for one
cycle. ``fail`` is cleared by ``start`` and by reset and is held until the
next ``start``. The macros hold all zeros after a test. The controller's
clock is gated off unless ``start``, ``busy`` or ``done`` is high or reset
is asserted.

The simulation models of the macros behave as follows. Both start with
unknown contents.

.. list-table::
   :header-rows: 1

   * - macro
     - access
     - result
   * - ``fakeregfile_128x64``
     - ``wen_in`` at the ``wclk`` edge
     - bits with ``wmask_in`` set take ``wdata_in``, the others keep their
       value
   * - ``fakeregfile_128x64``
     - ``ren_in`` at the ``rclk`` edge
     - ``rdata_out`` shows the word until the next read, and is unknown
       when the same word is written at that edge
   * - ``fakeram_256x128``
     - ``ce_in`` and ``we_in``
     - the word takes ``wd_in`` and ``rd_out`` becomes unknown
   * - ``fakeram_256x128``
     - ``ce_in`` without ``we_in``
     - ``rd_out`` shows the word until the next access

For a test of the memory test you can run the simulation with the plusarg
``+macro_fault=TEXT``. Every macro model whose hierarchical name contains
TEXT then reads bit 5 of every word as 1 and prints a line saying so. With
``+macro_fault_kind=coupling`` added, these models instead set bit 5 of word
32 whenever a write raises bit 5 of word 96. Of the March C- elements, only
the descending one that reads zeros finds this fault.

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
4p+3). Chains 16 to 18 hold the top's flops on ``clk`` and chain 19 the
ring's flops on ``ring_clk``.

Fragment port and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is accepted on a cycle with ``frag_valid`` and ``frag_ready`` high.
``frag_ready`` comes from a register, gated by the core reset synchronizer's
own flop, which ``rst_n`` clears asynchronously. The beat is registered at
the hub and its lanes are steered to their owners. A beat whose non-empty
lanes have distinct owners passes in one cycle. When two lanes have one
owner the beat is split over several cycles. In each cycle every partition
takes its lowest remaining lane, so the fragments of one partition keep lane
order and a beat takes as many cycles as the most lanes that one partition
owns in it. A tile-end marker goes to all four partitions. Each transfer
needs a credit of its partition.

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

Budgets count from the mean arrival of the port's clock at the block's port
registers, and the minimum delay of every port is 0. The functional ports
keep their budgets in ``shift`` and ``capture``.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
   * - ``frag_valid``, ``frag_data``
     - every mode
     - input delay 450 ps
   * - ``frag_ready``
     - every mode
     - output delay 500 ps
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - every mode
     - output delay 400 ps
   * - ``m_axis_tready``
     - every mode
     - input delay 500 ps
   * - ring ports
     - every mode
     - 4.0 ns both ways, against ``ring_clk``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``func``
     - 450 ps both ways
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``shift``
     - 4.0 ns both ways
   * - ``scan_in``, ``scan_out``, ``rst_n``, ``ring_rst_n``
     - ``capture``
     - 4.0 ns both ways

Chain 19 (``scan_in[19]``, ``scan_out[19]``) and ``ring_rst_n`` count against
``ring_clk``, and the other test ports against ``clk``. In ``func`` and
``shift`` the reset ports are asynchronous and have no budget.

Hub pipeline
------------

The hub holds the fragment port, the crossbar, the tile gate, the gather
queues, the two tile buffers, the stream output and the memory test
sequencer. It runs on ``clk`` with the core reset as a synchronous reset.
In the tables below a signal that is high in cycle *n* is sampled at the
rising edge that ends cycle *n*, and a latency of *k* means that the result
is high in cycle *n* + *k*.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - from, high in cycle *n*
     - to
     - cycles
   * - beat accepted (``frag_valid`` and ``frag_ready``)
     - its first transfer on ``in_*``
     - 2
   * - tile-end beat accepted
     - ``in_tile_end`` on all four partitions, credits allowing
     - 2
   * - ``in_credit``
     - the credit is counted, and a transfer that needs it is on ``in_*``
     - 2, 3
   * - last of the four ``in_open`` pulses
     - ``frag_ready`` high
     - 2
   * - last of the four ``in_open`` pulses
     - first transfer of the next tile on ``in_*``, with ``frag_valid`` high
     - 4
   * - ``px_valid`` of all four partitions
     - quad written to the tile buffer, ``px_credit`` high
     - 2, 3
   * - ``px_valid`` of the last quad of a tile, stream idle
     - ``m_axis_tvalid`` with word 0
     - 5
   * - ``bist_request``, no tile open
     - ``frag_ready`` low
     - 2
   * - last ``bist_done`` of the partitions and the tile buffer test
     - ``bist_done`` to the ring, ``frag_ready`` high
     - 2

Of the turnaround, the hub therefore spends 2 cycles from the acceptance of
a tile end to ``in_tile_end`` and 4 cycles from the last ``in_open`` to the
next tile's first transfer. The partition's ``in_open`` lead must cover
these 4 cycles and the partition's own input register.

Fragment port
~~~~~~~~~~~~~

The beat is taken into a port register that feeds the crossbar. When that
register is still busy with a split beat or waiting for credits, the next
beat goes into a skid register and ``frag_ready`` falls for the following
cycle, so ``frag_ready`` comes from a register with no path from
``frag_data``. In the cycle after a tile-end beat is accepted ``frag_ready``
is low, because the tile gate closes on the accepting edge (lane 0 is
decoded at the port for this).

A lane is a fragment when its kind is 1. Kinds 0 and 3 are empty. Kind 2
counts only in lane 0, and the other lanes of a tile-end beat are ignored.
A coverage of 33 to 63 is set to 0 in the crossbar's lane select, in front
of the partitions' ``in_coverage`` registers, so a helper lane reaches its
partition as a fragment with coverage 0. Bits 127:72 of each lane are not
stored.

Crossbar and credits
~~~~~~~~~~~~~~~~~~~~

In every cycle each partition takes the lowest remaining lane that it owns,
if it holds a credit. With credits available, a beat takes as many cycles as
the most lanes that any one partition owns in it, so a beat with four
different owners passes in one cycle and a beat with four random owners
takes 2.125 cycles on average. Fragments of one partition keep their lane
order. A tile-end marker is sent to each partition as soon as that partition
holds a credit, without waiting for the others. The next beat enters the
port register in the cycle after the last lane or marker of the current one
has been sent, so back-to-back beats leave no gap.

Each partition starts with 16 credits after reset. A transfer spends one
and each ``in_credit`` pulse returns one. ``in_credit`` is registered at
the hub before it is counted.

Tile gate states
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - ``frag_ready``
     - next state
   * - wait for open (after reset)
     - low
     - open when all four ``in_open`` pulses have been seen, or test drain
       when a test is pending
   * - open
     - high while the skid register is empty
     - wait for open when a tile end is accepted, or test drain when a test
       is pending, no tile is open and no beat is accepted in that cycle
   * - test drain
     - low
     - test run when no tile is in flight and the stream is idle
   * - test run
     - low
     - open when the partitions and the tile buffer test have all reported
       done

``in_open`` pulses are collected only in wait for open, and pulses in any
other state are ignored. A tile is open from the first accepted beat that
is not a tile end, empty beats included, until its tile-end beat is
accepted. A tile is in flight from the acceptance of its tile end until its
last quad is written to a tile buffer. The stream is idle when neither
buffer holds a tile that is still to be read and every word read has been
accepted on ``m_axis_*``.

A ``cfg_update`` pulse from the ring marks the configuration pending. The
hub copies it to ``cfg_clear_color`` and ``cfg_tolerance`` on the edge at
which the gate enters open, from wait for open or from test run. Every tile
is therefore resolved with the configuration applied before its first beat,
and a commit made during a tile takes effect from the next tile. Both
outputs are 0 after reset until the first gate release, which applies the
copy that the ring makes when the core reset ends.

Hub memory test
~~~~~~~~~~~~~~~

A ``bist_request`` marks a test pending. Requests that arrive while a test
is pending or running are merged into it, and one ``bist_done`` answers
them. When the gate reaches test drain and the hub has drained, one
``bist_start`` pulse goes to the four partitions and to the tile buffer
test in the same cycle.

The tile buffer test runs March C- on both buffers in parallel, one
operation per cycle, with the elements up w0, up r0 w1, up r1 w0, down r0
w1, down r1 w0 and up r0 over all 256 words. The backgrounds are all zeros
and all ones. Each read is compared in the next cycle, and the test takes
2,560 cycles.

``bist_done`` and ``bist_fail`` go to the ring in the same cycle, and
``frag_ready`` rises in that cycle. ``bist_fail[8p+m]`` is macro *m* of
partition *p* and ``bist_fail[32+b]`` is tile buffer *b*. A core reset
during a test aborts it without ``bist_done``, and the hub restarts in wait
for open. A test waits in test drain for as long as ``m_axis_tready`` keeps
the last tile from being streamed.

Gather and stream
~~~~~~~~~~~~~~~~~

Each partition's pixel is registered at the hub and then written into that
partition's 8-entry gather queue. When all four queues hold a pixel and the
gathering buffer is free, the hub writes the quad to that buffer at the
address given by the number of quads already written in this tile, and
sends one ``px_credit`` pulse, which goes to all four partitions. Buffer 0
gathers the first tile after reset, and the buffers alternate from then on.

A buffer is full from the write of its word 255 until the read of its word
255 is issued. The gather waits while its buffer is full, so a stopped
stream fills both buffers and then stalls the partitions' read passes
through the gather credits. Reads are issued while fewer than three words
are held or being read. The three output registers shift toward
``m_axis_*``, and ``m_axis_tready`` only selects among them, so a tile
streams in 256 consecutive cycles with ``m_axis_tready`` high. The contents
of both buffers are undefined after a memory test, and every word is
written again before it is streamed.

Reset and scan
~~~~~~~~~~~~~~

The partitions' ``rst_n`` is a register copy of the core reset, so each
partition enters and leaves reset one cycle after the hub. After reset the
gate waits for open, every credit count is 16, the queues and both buffers
are empty, and ``frag_ready`` and ``m_axis_tvalid`` are low. A core reset
ends the stream without ``m_axis_tlast``. ``frag_ready`` and
``m_axis_tvalid`` are gated by the flop of ``u_core_reset`` (its
``sync_rst_n``), not by the core reset that the hub's logic uses, so no
path runs from ``rst_n`` to these ports except through that flop.

``scan_in[4p+3:4p]`` and ``scan_out[4p+3:4p]`` connect to partition *p*.
``scan_in[19:16]`` is unused and ``scan_out[19:16]`` is tied to 0 in the
RTL, because the flow stitches the top's own chains. ``scan_en`` goes to the
partitions without a register and is the test enable of every clock gate of
the block, in the partitions and at the top, the gates that synthesis
inserts included. ``test_mode`` reaches only the two reset synchronizers.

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
     - clear color, bits 7:0, 15:8, 23:16 and 29:24 (red 29:20, green
       19:10, blue 9:0, as in a lane)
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
core reset the core copies the held configuration once after its reset
ends, through a reload toggle from the ring (see Ring and crossings). The
held configuration and the commit toggle are reset only while both resets
are asserted, so a reset of either domain alone keeps the configuration.
After both resets the clear color and the tolerance are 0.

Ring and crossings
------------------

The ring logic (``aar_ring``) has a half in each clock domain. The ring
half runs on ``ring_clk``. It takes and forwards the bytes, and it holds the
shadow registers, the held configuration and the BIST state. The core half
runs on ``clk``. It holds the copy of the configuration on ``cfg_*`` that the
hub applies, and it starts the memory test. The two halves exchange only the
signals in the crossing table below.

Ring timing
~~~~~~~~~~~

Cycles are counted on ``ring_clk``, and a byte is offered in cycle *n* when
``ring_in_valid`` is high during that cycle.

.. list-table::
   :header-rows: 1

   * - event
     - timing
   * - byte offered in cycle *n*
     - driven on ``ring_out_*`` in cycle *n* + 2
   * - packet whose third byte is offered in cycle *n*
     - acts on the rising edge at the end of cycle *n* + 1, and a read
       returns the register's value at that edge
   * - ``ring_rst_n`` rises just after the edge that starts cycle *n*
       (released from a register on ``ring_clk``)
     - bytes of cycles *n* and *n* + 1 are ignored, and the byte of cycle
       *n* + 2 is the first one taken
   * - ``ring_rst_n`` falls
     - ``ring_out_valid`` is low from that moment

A packet that starts right after a write therefore reads the new value. A
packet acts only if ``ring_rst_n`` is still high at the edge that ends the
cycle of its third byte. A packet cut by the ring reset before that edge is
dropped, and after
the reset the byte count starts again at byte 0. A release of ``ring_rst_n``
that is not aligned to ``ring_clk`` can add one cycle to the delay.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

A commit copies the shadow registers into the held configuration and toggles
the commit toggle on the same ``ring_clk`` edge. The core half synchronizes
the toggle and copies the held configuration into ``cfg_clear_color`` and
``cfg_tolerance`` on the third ``clk`` edge after that ``ring_clk`` edge (the
fourth when the two edges nearly coincide). ``cfg_update`` is high for one
cycle with every copy, whether or not the value changed.

While the core reset is asserted, ``cfg_*`` and ``cfg_update`` are 0, and
toggles that arrive are absorbed without a copy. When the core reset ends,
the ring half sees the release on its second or third ``ring_clk`` edge and
answers on the next edge by flipping a reload toggle, which the core half
synchronizes like the commit toggle. The core then copies the held
configuration once, with one ``cfg_update`` pulse, at most 46 ``clk`` cycles
after ``rst_n`` rises. The copy waits for the ring half, so it never samples
the held registers while a commit or the clearing by both resets writes them.
The hub's tile gate relies on this copy arriving before the partitions'
clearing pass ends.

The held configuration is cleared when the ring half sees both resets on one
``ring_clk`` edge. This is certain when the two resets overlap for at least 4
``ring_clk`` cycles, and it cannot happen when one reset ends more than 3
``ring_clk`` cycles before the other begins. Between these two cases the
configuration is either cleared or kept whole, and the core copies whichever
remains.

Memory test handshake
~~~~~~~~~~~~~~~~~~~~~

A write to 0x08 with bit 0 set is taken when the state is not running. It
clears registers 0x10 to 0x14. If the ring half still sees the core in reset
at that edge, which lasts until it has seen the release as described above,
the state becomes aborted at once and nothing reaches the core. Otherwise the
state becomes running and the ring half raises its request. The core half
pulses ``bist_request`` on the third or fourth ``clk`` edge after that.

When ``bist_done`` arrives while the request is up, the core half holds
``bist_fail`` and raises its acknowledge. The ring half captures the failures
on the third or fourth ``ring_clk`` edge after that and drops the request,
and the core half then drops the acknowledge. The state reads running until
the ring half has seen the acknowledge fall, and then reads done, at most 9
``ring_clk`` cycles after ``bist_done``. A start written during this final
handshake is ignored like any start while running. Bit 2 of 0x09 is the OR
of registers 0x10 to 0x14.

If the ring half sees the core reset while the request is up, the state
becomes aborted and the request drops. A core reset after the failures were
captured still ends in done. After a ring reset alone a test that is already
running in the core goes on, and its result answers the next start, because
the hub merges a request that arrives during a test.

Resets alone
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - ring reset alone
     - core reset alone
     - both resets
   * - shadow registers (0x00 to 0x05)
     - loaded with the held configuration
     - kept
     - 0
   * - held configuration, commit toggle (0x06)
     - kept
     - kept
     - 0
   * - ``cfg_clear_color``, ``cfg_tolerance``
     - kept, no ``cfg_update`` of its own
     - 0, then the held configuration copied
     - 0
   * - BIST state (0x09)
     - idle
     - running becomes aborted, others kept
     - idle
   * - failures (0x10 to 0x14)
     - 0
     - kept
     - 0
   * - packet in progress
     - dropped
     - not affected
     - dropped

The ring half needs ``rst_n`` low for more than 3 ``ring_clk`` cycles, so
that it sees the core reset and a request sent just before it lands inside
it. It needs ``ring_rst_n`` low for one edge of ``ring_clk``. The minimum
lengths in the section "Resets" cover both.

Crossings
~~~~~~~~~

Instance names are below ``u_ring`` in ``hussar_aar`` unless stated. Every
synchronizer is an ``aar_sync_bit`` of two stages.

.. list-table::
   :header-rows: 1

   * - source
     - from
     - to
     - scheme
     - receiver
   * - ``u_node.commit_toggle``
     - ``ring_clk``
     - ``clk``
     - synchronizer
     - ``u_core_port.u_commit_sync``
   * - ``u_node.reload_toggle``
     - ``ring_clk``
     - ``clk``
     - synchronizer
     - ``u_core_port.u_reload_sync``
   * - ``u_node.test_request``
     - ``ring_clk``
     - ``clk``
     - synchronizer
     - ``u_core_port.u_request_sync``
   * - ``u_node.held_color``, ``u_node.held_tolerance``
     - ``ring_clk``
     - ``clk``
     - qualified by the commit and reload synchronizers
     - ``u_core_port.cfg_clear_color``, ``u_core_port.cfg_tolerance``
   * - ``sync_rst_n``, the flop of ``u_core_reset`` in ``hussar_aar``
     - ``clk``
     - ``ring_clk``
     - synchronizer
     - ``u_node.u_core_reset_sync``
   * - ``u_core_port.test_acknowledge``
     - ``clk``
     - ``ring_clk``
     - synchronizer
     - ``u_node.u_acknowledge_sync``
   * - ``u_core_port.test_result``
     - ``clk``
     - ``ring_clk``
     - qualified by the acknowledge synchronizer
     - ``u_node.failures``
   * - port ``ring_rst_n``
     - none
     - ``ring_clk``
     - reset
     - ``u_ring_reset_sync``

Qualified data is stable for at least two cycles of the receiving clock
before it is sampled. Its paths need a maximum delay of one receiving clock
period (1.0 ns into ``clk``, 10.0 ns into ``ring_clk``).

Resets
------

``rst_n`` and ``ring_rst_n`` assert asynchronously and are released through
a two-stage synchronizer in their own domain. ``rst_n`` must be held low for
at least 40 ``clk`` cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for
at least 4 ``ring_clk`` cycles. A reset of both together must overlap for at
least 4 ``ring_clk`` cycles to clear the held configuration.

A shorter reset is not supported, and it acts as follows. A low pulse on
``rst_n`` across at least one rising edge of ``clk`` resets the whole core,
because the synchronizer holds it in reset until the second ``clk`` edge
after the port rises. The ring half sees the reset only if a rising edge of
``ring_clk`` falls between the fall of ``rst_n`` and that second ``clk``
edge. If it misses the reset, no reload follows, so ``cfg_clear_color`` and
``cfg_tolerance`` stay 0 until the next commit, and a memory test that the
ring half has requested is lost while register 0x09 reads 1 (running) until a
ring reset or a core reset that the ring half sees. A pulse across no rising
edge of ``clk`` releases the hub one cycle before the partitions have cleared
their outputs, so the hub can take a pixel, an ``in_credit`` or an
``in_open`` that a partition sent just before its own reset. A pixel taken
so stays in the gather queues, and every later tile then streams one word
late, starting with a pixel of the interrupted tile, until the next full
reset. A low pulse on ``ring_rst_n`` of any length, even one between two
``ring_clk`` edges, is a complete ring reset alone, because the ring node's
reset register holds the ring half in reset over the next two ``ring_clk``
edges.

Each synchronizer (``aar_reset_sync``) has two outputs. ``sync_rst_n`` is its
second flop, which the port clears asynchronously and which rises on the
second clock edge after the port rises. ``rst_n`` is the reset that the
domain's logic uses. It is ``arst_n & (test_mode | sync_rst_n)``, built from
one ``OA21x2`` cell, so it equals ``sync_rst_n`` in ``func`` and follows the
port while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - output
     - ``test_mode`` 0
     - ``test_mode`` 1
     - used by
   * - ``rst_n``
     - the flop
     - the reset port
     - every synchronous reset of the domain: the hub, the ring's core half,
       the partitions through the hub's register and the ring node through a
       register of its own
   * - ``sync_rst_n`` of ``u_core_reset``
     - the flop
     - the flop
     - ``frag_ready``, ``m_axis_tvalid`` and the ring's synchronizer of the
       core reset
   * - ``sync_rst_n`` of ``u_ring.u_ring_reset_sync``
     - the flop
     - the flop
     - ``ring_out_valid``

Test
----

Scan
~~~~

Every flop is a scan flop on a chain, except the two flops of each reset
synchronizer. The flow replaces the flops and stitches the chains after
placement, so the RTL has no scan flops. The chains are numbered as in the
section Ports, keep to one clock, are balanced among the chains of one clock
within a level, and end on no synchronizer's first stage. The scan flop
(``SDFHx1``) has only an inverted output, so the data inverts at every flop
of a chain. Both clocks shift at 100 MHz.

``scan_en`` is the scan enable of every scan flop and the test enable of
every clock gate. A gate therefore passes the clock whenever ``scan_en`` is
high, and in ``capture`` every gate and every flop works on its functional
enable. ``test_mode`` selects each reset port in place of its synchronizer's
flop, as given in the section Resets, so that the tester controls both
synchronous resets in ``capture``. Both are held at 0 in ``func``.

Test protocol
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - changes only
   * - ``test_mode``
     - while ``rst_n`` and ``ring_rst_n`` are both low
   * - ``rst_n``, ``ring_rst_n``
     - while ``scan_en`` is 1
   * - ``scan_en``
     - to fall before and rise after every capture edge

While both reset ports are low each select gives 0 whatever ``test_mode``
is, so entering or leaving test mode cannot pulse a reset. With a port high
and its synchronizer's flop still low, the select would follow ``test_mode``
at once, in the middle of a cycle.

In ``capture`` both clocks run at 100 MHz and stay asynchronous to each
other. ``scan_in`` and both reset ports are timed against their own clocks,
hold included, with the budgets of the section Port budgets. The partitions
take their reset from a register at the hub and the ring node from a
register of its own, both on chains, so in a capture cycle they see the
loaded register rather than the port. The crossings between the clocks are
bounded only by their maximum delay, so a pattern captures in one clock
domain at a time or takes the crossings' receiving flops as unknown.

Coverage gap
~~~~~~~~~~~~

With ``test_mode`` high each select passes its reset port, so scan patterns
do not test the path from a synchronizer through its select into the
synchronous resets. The synchronizers' flops are on no chain, and in
``capture`` they are seen only through the ports that they gate and the
ring's synchronizer of the core reset. A fault on that path, for example a
select input stuck at 1, passes scan. The functional reset runs exercise the
path instead: the testbench's ``resets`` test on RTL and on the final
netlists, and the four-state simulation.
