Partition p3 to p5: the issue stage
===================================

With the tolerance registered, p2 still missed by 128.6 ps on the insert
unit's decide and write stages, before any repair. Run p3 added setup repair
on the legal placement (``repair_timing -setup -setup_margin 20``), which
swapped 736 cells to LVT, sized 183 up and added 146 buffers. It reached
-37.3 ps, and the worst path moved to the issue stage::

    Startpoint: u_input_queue.read_pointer[0]_reg
    Endpoint: u_insert_unit.capture_low[17]_reg
      87.5 read_pointer QN, 16:1 storage read mux to 278.0
      16 MAJx2 cells of the bounds adder to 748.7
                             979.2   data arrival time
                             -37.3   slack (VIOLATED)

The storage read mux took about 250 ps before the 24-bit add. A tighter ABC
delay target (p4, 500 ps in place of 700 ps) and a parallel-prefix map of
the carry chains changed nothing: ABC rebuilt the same ripple chain and the
run read -62.0 ps, so both were dropped. Run p5 gave the input queue a head
register, loaded from storage whenever it is empty or popped, so the issue
stage starts at a flop. This costs one cycle of queue latency; the workload
turnaround stayed at 261 cycles and every bench run passed.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
   * - p3 repair, head register absent
     - -37.3
     - -1303
   * - p4 ABC at 500 ps
     - -62.0
     - -1228
   * - p5 head register
     - +16.5
     - 0
   * - p6 plain adder map again
     - +16.2
     - 0
