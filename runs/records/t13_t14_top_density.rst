Top t13 and t14: the spine junction's density
==============================================

Runs t11 and t12 had shown two faces of one problem. With 20% of M4 to M7
held back in global routing, the hold repair's incremental route of t11
stopped on a local hot spot (GRT-0232); with 10%, t12's detailed routing
still had 1,348 violations after nine iterations (record r4_t11).

Top t13
-------

Run t13 took the 20% of t10 again, on the reasoning that t12's clock stage
had halved the hold endpoints at global route. It had not: the clock stage
of t13 was t12's (setup -5.0 ps, hold +13.2 ps on placement parasitics),
and the first global route read hold at -14.3 ps on 562 endpoints, t11's
figures exactly::

    5_route: repair at global route (198 s)
    worst slack max -44.9
    worst slack min -14.3
    [INFO RSZ-0046] Found 562 endpoints with hold violations.

The 301 endpoints of t12 had come from its lower adjustment, not from its
clock stage. Run t13 was stopped there, 40 minutes into its hold repair,
since it repeated t11.

The cause
---------

``scripts/maps.tcl`` mapped the congestion of t12's global-routed database
with the routing stage's settings. The whole route used 15.6% of the
capacity with no overflow, but the GCells at and around the spine junction
over the hub, north of the tile buffers (x 250 to 310 um, y 95 to 114 um),
were full, and the densest placement bins of t10 (95%) lay in the same
place. The cell area in 10 um bins of that junction, from the databases of
t13, shows where the density came from:

.. list-table::
   :header-rows: 1

   * - database
     - cells in x 230 to 330 um, y above 84 um
     - bins under the junction (x 250 to 290 um, y 104 to 114 um)
   * - t13 placement, density 0.60
     - 5,047
     - 64 to 66%
   * - t13 clock tree
     - 8,923
     - 89 to 91%
   * - t14 placement, density 0.413
     - 4,497
     - 46 to 49%

At the fixed density of 0.60 the placer had filled the junction to its
limit, since the crossbar, the spine's fan-out to the four partitions and
the fragment pins all meet there. The clock stage then added its buffers and
a hold buffer on each of 2,792 scan inputs beside their flops, which took
the junction to about 90%. Every repair at global route put its buffers into
that full region, and its routes through it.

Top t14
-------

Run t14 places the top at its free-area utilization plus 0.30, as the
partition does with 0.10 (``place_density_margin`` in
``flow/hussar_aar/setup.tcl``): 11.3% of the free area at the start of
placement, so a density of 0.413. It keeps t10's 20% on M4 to M7.

.. list-table::
   :header-rows: 1

   * - point, flow SDC
     - t13 (0.60)
     - t14 (0.413)
   * - placement, setup
     - +11.6 ps
     - +22.1 ps
   * - clock tree, setup / hold
     - -5.0 / +13.2 ps
     - +5.8 / +13.6 ps
   * - first global route, setup / hold
     - -44.9 / -14.3 ps
     - -19.0 / -1.8 ps
   * - global route capacity used
     - 15.6%
     - 15.0%
   * - hold endpoints at global route
     - 562
     - 148
   * - common repair at global route
     - stopped after 40 minutes
     - 145 hold buffers, 3 minutes
   * - after the top's two repair rounds, setup / hold
     - n/a
     - -7.0 / +15.0 ps

The remaining -7.0 ps at global route is one clock gate's enable
(``_13913_/ENA``) against the flow SDC's 10 ps setup margin.

The routing stage's hook
~~~~~~~~~~~~~~~~~~~~~~~~

Run t14 first stopped in the routing stage's hook. At global route one clock
buffer drove port registers 27.0 ps after their clock's mean, over the
hook's 25 ps threshold, and the hook fed it from one buffer further up the
tree. The next repair then stopped::

    5_route: port registers from -15.5 to 27.0 ps of their mean at SS, 1 clock buffers drive late ones (277 s)
    route_repair: clkbuf_far_0 fed from clknet_0_clk_regs
    5_route: port registers from -30.2 to 19.2 ps of their mean at SS, 0 clock buffers drive late ones (285 s)
    [ERROR EST-0104] inconsistent parasitics state

The move had been tested on t10's database in an earlier session, but only
as far as the estimate after it. Three forms of it stopped the same way, in
two runs of the stage and two short sessions on t14's clock-tree database:
the pin moved in the database inside an incremental route (the stage), moved
through the timer's ``disconnect_pin`` and ``connect_pin`` inside an
incremental route (the stage and a session), and moved through them before a
full global route (a session, whose estimate then also missed routes on
other nets, EST-0026). The hook now only reports the
offsets; t14's were -15.5 to +27.0 ps at global route, inside sign-off's
50 ps.

Detailed routing and sign-off
-----------------------------

Detailed routing of t14 ended with no violation after eight iterations, in
a routing stage of 60 minutes on ten threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - t12 (0.60, 10% off M4 to M7)
     - t14 (0.413, 20% off M4 to M7)
   * - 1
     - 11,003
     - 6,847
   * - 2
     - 4,873
     - 1,224
   * - 3
     - 4,400
     - 838
   * - 4
     - 2,502
     - 92
   * - 5
     - 2,055
     - 7
   * - 6
     - 1,726
     - 2
   * - 7
     - 1,571
     - 2
   * - 8
     - 1,451
     - 0

On the extracted routed database the flow SDC read setup +7.3 ps and hold
+6.5 ps, so the routed ECO found nothing to swap. Sign-off run s14 then gave
SIGNOFF PASS in ``func``, ``shift`` and ``capture`` (``runs/excerpts/hussar_aar_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - t10, s10
     - t14, s14
   * - setup at SS, TT, FF (func)
     - -17.4, +125.2, +188.0 ps
     - +10.8, +139.2, +203.4 ps
   * - hold at SS, TT, FF
     - -1.3, +4.1, -10.9 ps
     - +17.5, +12.1, +2.7 ps
   * - port register skew at SS, TT, FF (func)
     - 62.0, 56.9, 57.5 ps
     - 23.4, 30.3, 36.1 ps
   * - clock-pin slew at TT
     - 39.7 ps
     - 44.5 ps
   * - worst input slew at SS (limit 320 ps)
     - 388 ps, 5 pins over
     - 301 ps
   * - IR drop, VDD and VSS
     - 1.05%, 0.93%
     - 1.22%, 0.94%
   * - power at the workload
     - 148.4 mW
     - 148.1 mW
   * - wire length
     - 198.0 mm
     - 186.5 mm

Flat timing across the hierarchy with r4 (``make flat-timing``) met every
check: setup +11.0 ps at SS in ``func``, hold +17.5 ps at SS and +3.1 ps at
FF in every mode, and all 17,566 SE pins timed from ``scan_en`` in ``shift``
and ``capture``, the worst hold +18.7 ps at FF (``runs/excerpts/flat_timing.txt``).
The top's port registers were not moved at global route, and came out
within 36.1 ps of their mean at every corner.
