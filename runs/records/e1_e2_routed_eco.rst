Partition e1 and e2: the ECO on the routed database
===================================================

Both trials ran on the routed partition of run r1, whose sign-off run s2
missed hold by 0.9 ps at FF on two scan inputs.

Run e1 was the usual ECO: extraction, ``repair_timing`` for setup and hold
with the 15 ps hold margin, legalization of the new cells with every other
cell locked, unrouting of each net whose pins changed, incremental global
routing and detailed routing. The repair itself went as expected::

    [INFO RSZ-0046] Found 983 endpoints with hold violations.
    5_eco: 958 cells added or resized (164 s)
    5_eco: 1904 nets unrouted (166 s)

Detailed routing then behaved as if no net were routed. The first pass of
the original routing of r1 had 4,899 violations at 80%. The ECO's first pass
had this many::

    Completing 60% with 466641 violations.
    Completing 80% with 638797 violations.
        elapsed time = 00:11:58, memory = 13540.88 (MB).

The router loads the existing wires (its M2 region query held 50,444
shapes), yet routes every net again from the new guides against them. That
is a full detailed route of some 85 minutes and more, so the run was
stopped. Adding cells to a routed database is therefore not an ECO here.

Run e2 swaps cells instead of adding them. On the data path of every hold
miss within 2 ps, each LVT cell is replaced by its RVT twin, which has the
same footprint and pins, wherever the setup slack through the cell stays
above 30 ps at every corner. The routing stands as it is.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold at FF (ps)
     - routing
   * - r1
     - none
     - +1.3
     - -0.9
     - as routed
   * - e1
     - 958 hold buffers
     - n/a
     - n/a
     - stopped in the first pass of detailed routing
   * - e2
     - 4 cells swapped to RVT
     - +1.3
     - +0.7
     - as routed

The figures of e2 come from OpenSTA with the OpenRCX parasitics of r1, in a
scratch session. ``flow/stages/5_eco.tcl`` now does what e2 did, with up to
six rounds. A miss that the swaps cannot mend stays a miss.
