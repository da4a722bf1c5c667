Mutants m1: the bench against the drawn mutants
===============================================

The first mutant run of the top did not start::

    error run: the bench does not build: %Error-BLKANDNBLK: mutated.v:4154:14:
    Unsupported: Blocking and non-blocking assignments to potentially
    overlapping bits of same packed variable

The resolve unit called a Verilog function inside combinational loops. The
reader behind the mutant flow turned the function's arguments into
variables aliased onto the ``order_color`` and ``select_color`` registers,
which Verilator refuses. The weighting moved into its own module,
``aar_resolve_weigh``, instantiated by generate loops, and the flow then
built and ran.

The first complete draw caught 22 of 30 mutants over all modules at the
top. New bench runs then reached three survivors: ``tie_breaks`` builds
evict and merge sequences one cycle apart on every pixel of a quad with
tolerance 0, a coupling fault in the macro models is found only by the
descending March element, and the resets run adds a core reset during a
resolve pass.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - top, before
     - 22
     - passed
   * - top, after
     - 25
     - passed
   * - partition, before
     - 20
     - passed
   * - partition, after
     - 24
     - passed

The top's five survivors left change nothing at the ports within the
specification: register file and tile RAM read enables stuck at 1 (extra
reads whose data nobody uses), an inverted stage of the commit toggle
synchronizer (every toggle is still seen once), the tile buffer test's clock
gate held open, and the gather queue's reset of ``landing_valid``, which the
partitions' own reset clears first. For the partition, ``tie_breaks``
gained merge-then-evict sequences one cycle apart in every slot, which
caught four more. Its six survivors are a coverage clamp and a free-slot
flag in the one-cycle loop that the resolve never sees (a free slot always
reads as zeros), a controller state bit hidden behind the longer tile
buffer test, and memory-test read and clock-gate enables. Both bars stand in
``signoff/pending``.
