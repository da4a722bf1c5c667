Runs
====

Every run below was made on this machine with four threads. Slack is the
worst setup slack at SS with placement parasitics, 5% OCV and 30 ps of
uncertainty, against the flow SDC. Hold is reported with ideal clocks, so it
says little before the clock tree. Overflow is the global router's total
after placement. No run has reached detailed routing, so no DRC count
exists yet. Area is the standard-cell area that OpenROAD reports, macros
excluded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - p1 first placement
     - partition
     - placement
     - -462.9
     - -54220
     - -1.2
     - 0
     - n/a
     - 5355
   * - p2 tolerance registered, no repair
     - partition
     - placement
     - -128.6
     - -32500
     - -1.3
     - 0
     - n/a
     - 5364
   * - p3 setup repair at placement
     - partition
     - placement
     - -37.3
     - -1303
     - -1.2
     - 0
     - n/a
     - 5383
   * - p4 ABC delay target 500 ps (scratch)
     - partition
     - placement
     - -62.0
     - -1228
     - -1.3
     - 0
     - n/a
     - 5382
   * - p5 queue head register
     - partition
     - placement
     - +16.5
     - 0
     - -1.3
     - 0
     - n/a
     - 5344
   * - p6 plain adder map
     - partition
     - placement
     - +16.2
     - 0
     - -1.2
     - 0
     - n/a
     - 5381
   * - t1 first top placement
     - top
     - placement
     - +22.6
     - 0
     - -0.8
     - 0
     - n/a
     - n/a
   * - t2 setup repair at placement
     - top
     - stopped in repair (RSZ-0025)
     - -3160.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - t3 SDC read again after stitching
     - top
     - placement
     - +42.9
     - 0
     - -0.7
     - 0
     - n/a
     - 49018 (blocks included)

Records of the runs that decided something are in ``records/``. Pictures of
the placed levels are in ``pictures/``, written by ``make pictures``.

Open items
----------

* Clock trees, routing, GDS, the whole sign-off run of either level, flat
  timing, the scan shift simulation and the four-state simulation are not
  done yet.
* Hold has not been measured with a clock tree at either corner.
* The partition's 54% routed utilization rests on an estimate of 19% growth
  from placement to routing. Placed, it reads 48.7%.
* The IR figures are vectorless estimates with the macros at the
  specification's typical figures, not ``signoff`` ir runs.
* The partition's register-file pairs face channels of 12.66 um, above the
  plan's 10 um, because the outer macros sit flush with the core edges.
* Coverage is not yet in CI.
