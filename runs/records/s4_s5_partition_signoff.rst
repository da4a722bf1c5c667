Partition s4 and s5: the sign-off runs of r2
============================================

Run r2 built the partition from a clean checkout: the c3 clock tree, routing,
the ECO stage, the final views and GDS. The first sign-off attempt on it was
stopped early, because LVS found shapes of the database missing from the
GDS::

    fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 42.507 um, ...

The ECO session had extracted parasitics and then written its database, and
extraction drops the router's patches: a DEF written from the routed database
held 43,640 ``RECT`` patches, one written from the ECO's database 177. The
ECO now chooses its swaps in one session and applies them to the routed
database in a second one, which extracts nothing. With no swap to make, the
second session writes a database identical to the routed one, byte for byte,
and the partition's views came out identical too.

Run s4 then passed every check but ``record``, whose figures in
``runs/signoff.csv`` still held run s2's power::

    fail power_mw: 31.835, recorded as 75.953 (within 1.52)

The power fell because the SRAMs now count the specification's estimate alone
(record i1). Run s5 recorded the new figures and gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - item
     - s2 (run r1)
     - s5 (run r2)
   * - setup, SS / TT / FF (ps)
     - +1.3 / +191.9 / +241.2
     - +4.8 / +146.5 / +204.9
   * - hold, SS / TT / FF (ps)
     - +16.7 / +5.8 / -0.9
     - +27.4 / +17.1 / +11.2
   * - clock-pin slew at TT (ps, limit 60)
     - 143.6
     - 42.6
   * - port register skew at SS (ps, limit 50)
     - 68.5
     - 39.1
   * - ports without a buffer
     - 4
     - 0
   * - IR drop, VDD / VSS (%, limit 0.5)
     - 0.30 / 0.29
     - 0.18 / 0.27
   * - power at the workload (mW)
     - 76.0
     - 31.8
   * - mutants, all modules (bar 26 of 30)
     - 24
     - 26
   * - verdict
     - FAIL
     - PASS

The partition's utilization, measured by ``scripts/measure.tcl``, rose from
54.7% to 55.1% against the 54% target, with the port, SRAM clock and extra
hold buffers, and stays pending. The mutant bar is met with the partition
sequence bench, which sign-off counts as an extra bench; at a release only
the top-level bench counts, and it catches 25 of the 30.
