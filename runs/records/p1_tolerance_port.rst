Partition p1: bounds adder on an input port
===========================================

The first placement of ``aar_partition`` missed setup by 463 ps. Every
failing endpoint was a bounds register of the insert unit's capture stage,
and every path started at ``cfg_tolerance``::

    Startpoint: cfg_tolerance[0] (input port clocked by clk)
    Endpoint: u_insert_unit.capture_low[2]_reg
         600.0  600.0 ^ input external delay
        ... 14 MAJx2 cells of the depth - tolerance chain ...
                             1409.2   data arrival time
                             -462.9   slack (VIOLATED)

The tolerance went from the port straight into the issue stage's adder, so
the 600 ps that the spine takes left 340 ps for a 24-bit add. The hub
changes the tolerance only between tiles, at least six cycles before a
fragment can issue, so the partition now registers it at its edge. The
specification's port table says which ``cfg_*`` input is registered.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - p1 before
     - -462.9
     - -54220
   * - p2 after (no repair)
     - -128.6
     - -32500
