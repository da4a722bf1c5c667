Top t4 and t5: the partitions' clock pins
=========================================

In run t4 the partitions' clock pins stayed on the tree builder's macro tree,
whose insertion delay comes from the partitions' timing views
(``max_clock_tree_path``, 410 ps at SS). The builder then delayed the top's
register tree to match, with up to 36 delay buffers in a row::

    [INFO CTS-0036]  inserted 30 delay buffers
    [INFO CTS-0036]  inserted 209 delay buffers
    [INFO CTS-0037] Total number of delay buffers: 239

Register clock arrivals at SS ran from about 600 to 930 ps, setup repair
stopped at -235.3 ps on a clock gate's test enable, and hold repair gave
up after 3,239 buffers::

    [INFO RSZ-0046] Found 1532 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3239 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

In run t5 the partitions' clock pins are disconnected before the build, like
the SRAMs', and taken afterwards from the tree net whose arrival is nearest
the top's median register latency less the partition's own
(``attach_block_clocks`` in ``flow/lib/clock.tcl``). The median was 439 ps,
so the target was 29.5 ps and each partition was taken from the root net::

    clock: u_partition_0/clk on clk, arrival 0.0 ps for a target of 29.5 ps

.. list-table::
   :header-rows: 1

   * - run
     - delay buffers
     - setup WNS after repair (ps)
     - hold buffers
     - hold WNS (ps)
   * - t4
     - 239
     - -235.3
     - 3239, stopped
     - n/a
   * - t5
     - 119
     - +5.1
     - 1071
     - +7.3

Both are at SS and FF with placement parasitics. The partitions' views in
both runs were written from the partition's clock-tree database, so the
partition latency is an estimate before its routing; the routed partition's
extracted figures were not used for the top.
