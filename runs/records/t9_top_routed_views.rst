Top t9: trunks, routed views and a fault in the views
=====================================================

Run t9 built the top from a clean checkout against the routed partition of
run r2: trunks to the partitions' clock pins (record of t7 and t8 in
``runs/README.rst``), the scan data ports over their partitions, port
buffers, the flow's slew held to 250 ps, and the routed ECO. Its figures
against the flow SDC, with the partition views of that time:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
   * - clock tree, placement parasitics
     - +0.9
     - +13.0
   * - global route, after repair
     - -60.3
     - -13.4
   * - routed, extracted, before the ECO
     - -49.6
     - -21.6
   * - after the ECO (32 cells to RVT, 190 to LVT)
     - -49.6
     - -8.9

The ECO's own timing after its swaps read -1411 ps of setup, while a fresh
extraction of the swapped database read -49.6 ps, so a swapped cell's nets
lose their parasitics in the session and later rounds decide on estimates.

Sign-off of the routed top (run s6) then found 168 unconstrained endpoints::

    fail endpoints/func: 168 endpoints are unconstrained: scan_out[0], scan_out[10], ...

All of them are fed from partition output buses (``px_color``, ``bist_fail``,
``scan_out``). The views of the partition were written from its final
database, whose bus ports are joined, and there ``write_timing_model``
declares each bus with no member and writes its bits as separate pins. The
top links its partition pins to the empty bus members, so every bus pin of
the partition, inputs included, had no arc. The clock tree, the repairs and
the first sign-off of t9 therefore never saw the hub-to-partition and
partition-to-hub bus paths. Flat timing on the same databases shows them::

    func_ss: setup worst -88.6 ps ... from u_hub.u_control.cfg_clear_color[14]_reg/QN to u_partition_3/u_resolve_unit.clear_next[14]_reg/D
    func_ss: hold worst -86.6 ps ... from u_partition_1/u_resolve_unit.px_color[1]_reg/QN to u_hub.u_gather.g_queue[1].u_queue.landing_color[1]_reg/D

The abstract stage now moves the bits into their buses. The partition's views
changed, so make rebuilds the top from its floorplan; that rebuild was not run
in this session. Sign-off run s7 judges the t9 database against the mended
views, and its figures are those in the README.
