Top rebuilt on the mended views (run t10, sign-off s9)
=======================================================

Causes and fixes by class
-------------------------

Boundary setup and hold. Run t9 was built against views whose bus pins had
no arcs, so its tree and repairs never saw the paths between the hub and
the partitions. Run t10 was built against views with their arcs, balanced
each trunk to the partition's median register latency, and repaired to the
boundary margins of the flow SDC (record v2). The ``cfg_clear_color`` path
into ``u_partition_3`` and the ``px_color`` paths into the gather queues now
meet in sign-off and in flat timing.

Clock-pin slew. Thirteen register clock pins (ten of the ring's core port
and three hub flops) hung on leaf buffers about 100 um away, whose routed M2
wire slowed their edge to 124 ps at TT. Pins more than 50 um from their leaf
now get a branch of the same depth (``flow/hussar_aar/clock.tcl``).

Port register skew. Early port registers are delayed to within 15 ps of the
mean at the clock stage, in place of 30 ps. The stream's output register is
no longer the worst. The synchronizer flop of the core reset now gates
``frag_ready`` and ``m_axis_tvalid`` and so counts as a port register; it
ends 57 ps after the mean, and ``skid_beat[48]`` ends 62 ps late at SS.

Clock-gate enables. The routed ECO swapped one clock gate whose enable
missed setup to its LVT twin, at both levels. Its first version read the
pins of paths found before an earlier swap and aborted in OpenSTA at the
top; the gates are now listed before any swap.

Remaining misses. After the global-route repair the incremental route's
re-estimate read hold at -28 ps on crossbar scan inputs and setup at -52 ps
on two scan outputs, which the Vt swaps of the routed ECO (35 to RVT, 149 to
LVT, one gate) brought to -10.9 and -17.4 ps. Five long nets exceed the
slew limit after detailed routing. Each is in ``signoff/pending``.

.. code-block:: text

   5_eco: timing of the routed design    worst slack max -48.2  min -23.0   (flow SDC, margins)
   5_eco: 35 cells swapped to RVT, 149 cells swapped to LVT, 1 clock gates swapped to LVT
   5_eco: timing after the ECO           worst slack max -5.6   min -10.9
   OPEN  slack   fail output_setup/func/SS: -0.01737 ns, skid_beat[88]_reg/QN to scan_out[18]
   OPEN  clocks  fail port_skew/func/SS/clk: 0.062018 ns, skid_beat[48]_reg/CLK at 0.6503, mean 0.5883

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - t9, s7
     - t10, s9
   * - setup at SS (func)
     - -38.7 ps
     - -17.4 ps
   * - hold at SS, FF
     - -71.1, -54.7 ps
     - -1.3, -10.9 ps
   * - flat timing setup, hold SS, hold FF
     - -88.6, -86.6, -62.4 ps
     - -17.4, -1.3, -10.9 ps
   * - worst boundary path in flat timing
     - -88.6 ps setup
     - +86.8 ps setup, +36.6 ps hold
   * - clock-pin slew at TT
     - 124.2 ps
     - 39.7 ps
   * - port register skew at SS
     - 50.5 ps
     - 62.0 ps
   * - slew over the Liberty limit
     - none
     - 5 pins
   * - IR drop VDD, VSS
     - 0.92%, 0.93%
     - 1.05%, 0.93%
   * - die area
     - 62,304 um2
     - 63,816 um2

The route took 2 h 46 min for the route stage (1 h 46 min of detailed
routing) on a machine loaded well past its 15 cores. The top's ECO, final
and GDS stages were run by their recipes directly, because two make
invocations for them began to rebuild the partition (stale stamps); one was
stopped in its partition clock-tree stage and one in its partition routing
stage, before either wrote a database.
