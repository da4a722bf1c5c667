Top e3: hold buffers on the routed top
======================================

Run e3 repeated on the top the buffer ECO of run e1 (record e1_e2). It
worked on a copy of the routed top of run t9 (``5_route.odb``), timed against
the mended partition views as in sign-off run s7. The extracted database has
58 hold misses. The worst 30 lie on
``u_hub.u_gather.g_queue[1].u_queue.landing_color``, each fed from
``u_partition_1/px_color`` over a two-pin net and each with more than 770 ps
of setup slack. The ten worst of them got an ``HB4xp67_ASAP7_75t_R`` and an
``HB1xp67_ASAP7_75t_R`` in front of the D pin, 20 cells in all. The ECO's list
names the hold cells, because the flow keeps the ``*xp*`` cells out of
repair.

The session followed the usual recipe with the flow's routing settings and
four threads: ``remove_fillers``, ``global_route -start_incremental``,
``insert_buffer -load_pins`` at each pin, ``detailed_placement`` with every
other cell locked, ``odb::dbWire_destroy`` on each net whose pins changed or
moved, ``global_route -end_incremental``, ``filler_placement``,
``global_connect`` and ``detailed_route``. Nothing was extracted in that
session. The new cells moved 1.3 um at most in legalization, and 30 nets
were unrouted.

What the router did
-------------------

The router does not confine itself to the unrouted nets. It analyzes pin
access for the whole design again, assigns tracks to every guide in the
database (the route of t9 assigned 77,596 and 59,857 wires), and runs each
iteration over the whole die::

    [INFO DRT-0157] Number of guides:     137568
    [INFO DRT-0184] Done with 77633 vertical wires in 20 frboxes and 59878 horizontal wires in 4 frboxes.
    [INFO DRT-0267] cpu time = 02:40:34, elapsed time = 00:40:54, memory = 11925.79 (MB), peak = 12698.06 (MB)

It stopped twice on a pin of a net that no edit had touched, the first one
56 um from the nearest new cell, the second one beside them::

    [ERROR DRT-1231] Pin u_hub.u_gather.g_queue\[0\].u_queue.entry\[4\]\[26\]_reg/D does not have access point
    [ERROR DRT-1231] Pin u_hub.u_crossbar.in_coverage\[2\]_reg/SE does not have access point

Four sessions ran:

.. list-table::
   :header-rows: 1

   * - session
     - change to the recipe
     - result
     - wall time
   * - 1
     - none
     - DRT-1231 on ``entry[4][26]_reg/D`` in iteration 0
     - 35 min
   * - 2
     - saved guides removed from every unchanged net (155 guides left)
     - the same DRT-1231 at the same pin
     - 28 min
   * - 3
     - net of ``entry[4][26]_reg/D`` unrouted too
     - iterations 0 and 1 done (320, then 314 violations), then DRT-1231 on
       ``in_coverage[2]_reg/SE`` in iteration 2
     - 1 h 47 min
   * - 4
     - both nets unrouted, routing stopped after iteration 1
       (``-droute_end_iter 1``) so that a database is written
     - 324 violations
     - 1 h 29 min

In session 2 track assignment shrank to 113 wires, yet iteration 0 still
covered the whole die at the same pace, so the guides do not limit the
router. In session 4, pin access took 4 minutes and iterations 0 and 1 took
41 and 43 minutes. The route of t9 took 17 and 21 minutes for the same two
iterations with ten threads. Other jobs loaded the machine during e3 (load
average 5 to 31 on 15 cores), so these times compare only roughly.

Which wires changed
-------------------

The DEF of session 4's database was compared with that of its input, net by
net. The geometry changed on 12 nets, which are the ten ``px_color`` nets whose
load moved to a buffer and the two nets unrouted for DRT-1231. The 20 new nets
were routed. Another 194 nets, all clock nets with a non-default rule
(``CTS_NDR_*``), kept their points and vias but lost the TAPER keyword on
wires at their pins. The rule's widths equal the default widths on every
layer, so the shapes are the same, but the router now holds those wires to
the rule's double spacing. The other 17,457 nets came out unchanged, 224
unconnected port nets among them.

The router's violations therefore lie mostly on nets that it did not move.
Of the 324, 313 are on the re-encoded clock nets (306 of them within 0.15 um of
a wire that lost TAPER, 220 against the VDD and VSS rails), ten are recheck
markers on the rerouted scan-enable net ``net886``, and one is elsewhere::

    Viol/Layer          M1     M2     M3
    Metal Spacing       51    261      1
    Recheck              0      7      3
    Short                0      1      0

The antenna check found no violation.

Timing
------

Both databases were extracted by OpenRCX with the flow's rules and timed
against the flow SDC at SS and FF in one session, as in the ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - before (t9 routed)
     - after (session 4)
   * - worst setup slack (ps)
     - -49.6
     - -49.6
   * - setup TNS (ps)
     - -1100.6
     - -1099.5
   * - worst hold slack (ps)
     - -71.1
     - -61.7
   * - hold TNS (ps)
     - -1688.4
     - -1056.9
   * - hold-miss endpoints
     - 58
     - 51
   * - router violations
     - 0
     - 324

The ten endpoints (``landing_color[N]_reg/D`` of ``g_queue[1]``), in ps:

.. list-table::
   :header-rows: 1

   * - bit
     - hold SS before
     - hold SS after
     - hold FF before
     - hold FF after
     - setup SS before
     - setup SS after
   * - 1
     - -71.1
     - +33.9
     - -54.7
     - -0.5
     - +832.4
     - +698.4
   * - 2
     - -70.3
     - +34.5
     - -54.6
     - -0.5
     - +831.6
     - +697.8
   * - 0
     - -68.8
     - +35.2
     - -53.6
     - -0.0
     - +829.7
     - +697.1
   * - 4
     - -67.4
     - +43.4
     - -52.6
     - +3.4
     - +827.3
     - +689.7
   * - 20
     - -64.5
     - +42.0
     - -53.6
     - +0.9
     - +825.1
     - +690.3
   * - 7
     - -64.4
     - +45.5
     - -49.9
     - +6.1
     - +825.0
     - +686.4
   * - 11
     - -64.4
     - +41.3
     - -51.4
     - +2.9
     - +825.1
     - +690.6
   * - 3
     - -64.1
     - +42.9
     - -51.2
     - +3.1
     - +823.1
     - +690.1
   * - 6
     - -63.3
     - +48.0
     - -49.7
     - +6.9
     - +823.8
     - +683.5
   * - 9
     - -63.0
     - +44.7
     - -51.0
     - +4.3
     - +823.8
     - +686.8

The two cells add 54 ps at FF (39.3 and 14.8 ps on bit 1). Three endpoints
stay short by up to 0.5 ps at FF, and none reaches the flow's 15 ps hold
margin. The two nets rerouted for DRT-1231 moved by less than 1 ps, and the
slew misses are the same 16 as before, none of them on a new cell.

Outcome
-------

The router left the geometry of every untouched net as it was, but an added
cell still costs a pass over the whole die in every iteration, and the
router stopped twice on untouched nets and flagged 313 spacing markers of its
own on untouched clock nets. The ECO stage therefore keeps to Vt swaps, and
misses that need buffers wait for the rebuild of the top.

Not run: a full route of 64 iterations with both nets unrouted, so it is not
known whether the router clears the clock-net markers (two iterations
removed six of them) or stops on a third pin. Sign-off DRC and LVS, the
final stage and flat timing were not run on the ECO database.
