Runs r16, r17, t27 and t28: release 1.4's base built again in a later session
==============================================================================

Release 1.4's base (partition r13, top t25, record r13_t25_release_1_4) was
built on 2026-12-26 and its checksums committed in
``eco/base/release_1.4.sha256``. This record gives the second clean build,
made in the following session, and its comparison with those checksums.

Build
-----

Two clean clones of ``6ca17cc``, whose flow, constraints, RTL, scripts,
Makefile and sign-off configurations equal the release commit ``2d54303``'s
(``git diff 2d54303 6ca17cc`` over those paths is empty), ran ``make
synth-probe`` and then ``make final abstract`` from empty build folders,
side by side with the trials of record a5_a7_t26_t29_missed_targets:

- r16 and t27 in ``/work/rel26``, from a plain shell.
- r17 and t28 in ``/work/rel26b``, with a variable of 300 characters
  (``HEAP_PAD``) added to make's environment and at low priority (``nice
  10``). The variable moves the heap, and it was chosen because it gives
  the probe the other order (below).

r16's detailed routing was stopped by the kernel for want of memory, with
four detailed routes of 12 to 16 GB each running at once on 47 GB; make
then ran the routing stage again from its start. No other stage was run
twice.

Probe orders
------------

``make synth-probe`` synthesizes release 1.2's partition at ``eab5285`` and
names the netlist that its ``insbuf`` order gives (record
y1_synthesis_order). The release build's session and this one:

.. list-table::
   :header-rows: 1

   * - session
     - environment
     - insbuf order, netlist
   * - 2026-12-26, release build (``/work/rel25``)
     - make
     - ``scan_out[1] [3] [2]``, r10's (``bdf16d70``)
   * - 2026-12-26, release build
     - plain shell
     - ``scan_out[1] [2] [3]``, r12's (``c07c8491``)
   * - this session, r16
     - make
     - ``scan_out[1] [3] [2]``, r10's
   * - this session, r17
     - make with ``HEAP_PAD`` of 300 characters
     - ``scan_out[1] [2] [3]``, r12's
   * - this session
     - plain shell
     - ``scan_out[1] [2] [3]``, r12's
   * - this session
     - make's three variables set by hand
     - ``scan_out[1] [3] [2]``, r10's
   * - this session
     - make's variables with 8 or 64 characters added
     - r10's
   * - this session
     - make's variables with 1,000 characters added
     - ``scan_out[2] [3] [1]``, a third netlist (``5790c102``)

So r17 was built in a session, and an environment, whose probe shows the
other order than the release build's make.

Comparison
----------

``make base-check`` runs the probe and then ``scripts/base_sums.py check``
over the 25 files of ``eco/base/release_1.4.sha256``: both levels'
synthesized and port netlists and scan chains, final databases, netlists,
DEF, SPEF without its date line and GDS without its time stamps, and the
partition's abstract, timing views and latencies
(``runs/excerpts/base_check.txt``).

.. list-table::
   :header-rows: 1

   * - build
     - probe in ``make base-check``
     - files matching
   * - r17 and t28 (``/work/rel26b``, with ``HEAP_PAD``)
     - r12's order
     - 25 of 25: PASS
   * - r16 and t27 (``/work/rel26``)
     - r10's order
     - 25 of 25: PASS

Beyond the checked files, each of the 31 databases that the stages of both
levels write (``build/<level>/*.odb``, 15 of the partition and 16 of the
top) was compared by ``md5sum`` with the release build's. All are the same
in r16 and r17 but r17's ``aar_partition/4_cts_1.odb``, the clock stage's
first database (below).

So a build in a later session, whose probe shows the other order than the
release build's, repeats release 1.4's base byte for byte, and the archive
``eco/base/release_1.4`` has left the tree: the checksums stay, and the
archive stays in the history at ``2d54303``.

Where the clock stage's mirroring goes
--------------------------------------

Release 1.4's README held that the base would not repeat until the
partition's clock stage dropped ``optimize_mirroring``, since r13 and r15
had byte-identical placements (``3_place.odb``, ``dd487c37``) and identical
clock-stage logs up to that step, and then left 133,813.2 and 133,814.0 um
of wire. This session's builds and scratch runs show where that difference
goes:

.. list-table::
   :header-rows: 1

   * - run
     - wire after ``optimize_mirroring`` (um)
     - ``4_cts_1.odb``
     - ``4_cts_2.odb``, ``4_cts.odb`` and on
   * - r13 (release)
     - 133,813.2
     - ``3336cb14``
     - ``0dffa530``, ``80d4a6d5``
   * - r15 (shuffled netlist, same placement)
     - 133,814.0
     - ``cee76086``
     - ``b06b3e69``, ``00b32119`` (differ)
   * - r16
     - 133,813.2
     - as r13
     - as r13
   * - r17
     - 133,813.1
     - ``7eda00b4``
     - as r13
   * - two scratch runs of the stage up to the step, side by side
     - 133,814.1 (both)
     - n/a
     - n/a

The step's result follows the session: its input was byte-identical in the
two scratch runs (``ebaf40df``) and, by the logs (136,873.9 um of wire
before the step in each), in the builds. In fresh
sessions that read that pre-mirroring database alone, it gave 133,814.0
three times out of three, in three environments; with the Liberty views and
the SDC read first, as a stage does, it gave 133,813.3 and 133,814.1 in two
environments. So the step depends on the process's heap, as synthesis's
``splitnets`` did, and no session of the stage's own can make it repeat.

Its effect mostly does not last. The SS port hold session that follows the
clock stage legalizes the placement again, and the legalizer puts the cells
that it places back in their rows' orientation: r13's ``4_cts_1.odb`` holds
6,715 ``MY`` and 6,390 ``R180`` cells, its ``4_cts_2.odb`` 378 and 371, as
does the final database. r17's first database differs from r13's in the
orientation of two cells (``hold10775``, ``scan_hold_27587977``), which
that session set back, so from ``4_cts_2.odb`` on r17 is r13 byte for byte,
as r16 is. r15's differed in four (``delaybuf_33_clk``, ``_34``, ``_92``
and ``scan_hold_27587977``), and its ``4_cts_2.odb`` differs from r13's in
97 of its 30,925 instances, hold cells among them. So the base repeats
when the cells that the step mirrors differently are ones that the next
legalization moves, which held in two builds of two and not for r15, and
the step's 2.2% of wire is lost at that legalization in any case. The step
stays in release 1.4's flow, which this record checks; the next base
should drop it from the clock stage (``flow/lib/cts_stage.tcl``), which
costs the final layout little, since its effect ends there.

The top's routing stage repeats too: in trial t26 (record
a5_a7_t26_t29_missed_targets), whose routing script differs from t24's only
after its global phase, that phase and the three port hold sessions wrote
``5_1_grt_1.odb`` to ``5_1_grt_4.odb`` byte-identical to t24's of the
release build, on ten threads.

Not checked
-----------

Sign-off was not run on r16, r17, t27 or t28: their files are byte for
byte those of r13 and t25, which s53 to s58 signed off (the SPEF's date
line and the GDS's time stamps aside). Whether the base repeats on another
machine of this kind, or at other thread counts, was not tried. The
heap's part in ``optimize_mirroring`` was read from its results only:
OpenROAD is installed here without its source.
