Synthesis y1: the order of the scan_out buffers
===============================================

Release 1.2's partition synthesis gave two netlists, r10's and r12's, which
differ only in which of two ``insbuf`` buffers drives ``scan_out[2]`` and
which ``scan_out[3]``. Earlier sessions each kept to one of them, and r12's
stopped the routing stage (record r12_t21). The cause is the heap layout of
the Yosys process, which follows its environment, and the fix is a ``sort``
after each ``splitnets`` in the synthesis script.

Cause
-----

Release 1.2's tree at ``eab5285`` was synthesized in this session with
nothing changed but the C library's malloc settings. The thread count
(``YOSYS_MAX_THREADS`` of 1 to 64), the arena count, ``MALLOC_PERTURB_``,
the locale and the mmap threshold left r12's netlist. Turning off the
thread cache gave r10's netlist byte for byte::

    t0   \scan_out[2] c07c849110fef9a8                 (r12)
    m5   \scan_out[3] bdf16d70317e1645  GLIBC_TUNABLES=glibc.malloc.tcache_count=0   (r10)

The environment alone moves the heap as well. In one shell of this session
the probe (``make synth-probe``, below) gave r12's netlist when run directly
and r10's when ``MAKELEVEL``, ``MAKEFLAGS`` and ``MFLAGS`` were set, and the
release clone's ``make`` gave r10's. A session keeps its environment, so it
kept one order.

The script wrote its design after every pass in both layouts. Every
intermediate design was the same up to and including ``clockgate`` and
differed from the first ``splitnets`` on. ``splitnets`` adds the single-bit
wires in the order of the old wires' heap addresses. Every later pass keeps
that order, and the netlist writer sorts by name, so the only trace left in
the netlist is ``opt_clean``'s choice of which of the four constant
``scan_out`` ports drives the others, and so ``insbuf``'s order.

Fix
---

``flow/stages/1_synth.tcl`` runs Yosys's ``sort`` after both ``splitnets``
passes. On release 1.2's tree with that change, every intermediate design
was byte-identical in four heap layouts (default, thread cache off, thread
cache of 3 with a 4 kB mmap threshold, one arena with ``MALLOC_PERTURB_``).
The 1.4 netlists of both levels were byte-identical in the same four, and
in the two environments of the probe's two orders:

.. list-table::
   :header-rows: 1

   * - level
     - netlist (sha256, first 16)
     - runs that gave it
   * - partition
     - ``8bfc83d97a7b6e1f``
     - four heap layouts; a shell with r12's probe order; the release
       clone's ``make`` with r10's probe order
   * - top
     - ``7fb56417d5c588a9``
     - four heap layouts

``flow/netlists.sha256`` holds both checksums (``make synth-sums``).
``scripts/synth_check.sh`` synthesizes a level from its RTL into
``build/synth_check``, with the default heap and with the thread cache off,
and fails unless both netlists match. CI runs it on both levels on every
landing, and runs it once more on a copy of the partition's netlist with
the drivers of ``scan_out[2]`` and ``scan_out[3]`` exchanged, which must
fail::

    synth_check: FAIL build/ci/aar_partition_swapped.v: aar_partition netlist 0dd0e6b6df429da8 where flow/netlists.sha256 has 8bfc83d97a7b6e1f

Probe
-----

``make synth-probe`` (``scripts/synth_probe.sh``) synthesizes release 1.2's
partition at ``eab5285`` and writes the order it found to
``build/probe/order.txt``. ``make base-check`` runs it ahead of the base
checksums, and each build record states its result. This session's
release clone gave r10's order (``insbuf order scan_out[1] [3] [2],
bdf16d70317e1645``).

Not checked
-----------

The Yosys source was not read, so the address-ordered container inside
``splitnets`` is inferred from the intermediate designs, not seen. Other
passes could order by address too; none showed it in the designs compared.
