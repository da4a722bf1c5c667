Check k1: the reset ports' paths through the synchronizers' clear arcs
======================================================================

The cause
---------

*hussar-aar interface*, section Resets, has ``frag_ready`` and
``m_axis_tvalid`` low from the moment ``rst_n`` falls, and *hussar-aar
specification*, section Ring timing, has ``ring_out_valid`` low from the
moment ``ring_rst_n`` falls. Each of the three ports is gated by the second
flop of its reset synchronizer (``DFFASRHQNx1``), which the reset port
clears, so each path runs from the port through that flop's clear arc
(RESETN to QN).

OpenSTA leaves preset and clear arcs off unless asked
(``sta::preset_clr_arcs_enabled`` reads 0), in the flow and in sign-off, so
no report traced these paths. The top SDC bounded ``rst_n`` into the two
reset pins and on to ``frag_ready`` and ``m_axis_tvalid`` in one
``set_max_delay``, whose reset-pin half matched paths and whose port half
matched none; ``ring_rst_n`` to ``ring_out_valid`` had no bound, since its
own ``set_max_delay`` had been dropped when sign-off's exceptions check
found that it matched no path. No check timed any of the three paths.

The first check
---------------

The check as first committed (``778112a``) timed the three paths in every
mode with the arcs on. It ran on a build from an empty folder in this
session at that commit, whose 25 base files equal release 1.4's (``make
base-check``, partition r18 and top t30 below), so on release 1.4's layout:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - ``rst_n`` to ``frag_ready``
     - ``rst_n`` to ``m_axis_tvalid``
     - ``ring_rst_n`` to ``ring_out_valid``
   * - ``func``, ``shift``
     - SS
     - -37.3 ps (537.3 against 500.0)
     - -18.7 ps (618.7 against 600.0)
     - +586.9 ps (413.1 against 1000.0)
   * - ``func``, ``shift``
     - FF
     - +208.1 ps
     - +266.4 ps
     - +763.4 ps
   * - ``capture``
     - SS
     - -643.1 ps
     - -624.5 ps
     - +299.6 ps
   * - ``capture``
     - FF
     - -151.1 ps
     - -92.8 ps
     - +605.1 ps

Required times count after the ports' output budgets (500, 400 and 4,000
ps). The core path runs from ``rst_n`` through two buffers into
``u_core_reset.stage2_reg/RESETN`` (142.3 ps), the clear arc (108.7 ps),
two ``BUFx3`` placement buffers to the far side of the hub and the gating
``NOR2x2`` and output buffer; no repair had timed it.

In ``capture`` the SDC bounds the reset ports by their input delay and one
core period, and the input delay counts from the clock arrival at the
reference register (605.8 ps at SS), so ``rst_n`` reaches a port's
required time of 4,500 ps at 4,605.8 ps before any cell: the port half of
that bound could not be met by any layout. The reset pins' half reads
4,748.2 ps against 5,000 ps, which sign-off times. The tester changes the
reset ports only while ``scan_en`` is 1 (*hussar-aar interface*, section
Test), so in ``capture`` no path through a clear arc switches.

The change
----------

- The top SDC bounds the core reset's two ports with its reset pins only
  where ``rst_n`` is asynchronous, in ``func`` and ``shift``; ``capture``
  and the flow keep the bound on the reset pins alone.
- After its other checks, each flat timing session of ``func`` and
  ``shift`` (``scripts/flat_timing.tcl``, at SS and FF, both levels' final
  netlists with their SPEF) turns the arcs on and:

  - finds the set and clear pins of every leaf cell from the Liberty arcs
    of role ``Reg Set/Clr``, and leaves out those that ties or case
    analysis hold constant;
  - times ``rst_n`` to ``frag_ready`` and to ``m_axis_tvalid`` against the
    SDC's own bound (one core period counting the ports' output budgets);
  - times ``ring_rst_n`` to ``ring_out_valid`` against one core period
    after the port's 4.0 ns output budget, set by ``set_clear_arc_bounds``
    (``scripts/lib/clear_arcs.tcl``), because in the SDC it would match no
    path where the arcs are off, which sign-off's exceptions check fails;
  - lists every other constrained path through a set or clear arc, setup
    and hold, one for each endpoint.

  A path that is not found, runs through no clear arc or has no bound
  stops the session, and a path that misses makes ``make flat-timing``
  fail after it has written its table. ``CLEAR_ARCS=off`` leaves the arcs
  off. ``capture`` sessions leave these paths out and say so.
- The top's routed ECO has a session after the first SS one
  (``flow/stages/5_eco_clear_arcs.tcl``): the SS views, the func
  constraints and the ring's bound, the arcs on, and Vt swaps to LVT on
  the RVT drivers of paths through a clear arc under the ECO's setup
  target (20 ps), where hold at SS keeps its guard. Its swaps join the SS
  setup swaps, which the FF session takes back where hold at FF falls under
  its target. Run alone on t30's routed database with t30's swaps, it
  swapped 7 cells and read +44.4 ps and +81.1 ps on the two core paths.

The procedures are in ``scripts/lib/clear_arcs.tcl``. ``tests/clear_arcs``
checks them on a small synchronizer of the same shape as the core one, with
the top's form of the exception, and CI runs it three times: met with the
arcs on (slack 370.4 ps at SS), failed with them off ("no path from rst_n to
frag_ready"), and failed under a 550 ps bound ("misses its bound by
79.6 ps").

Builds
------

All in one session on this machine, from an empty build folder linked
under ``/var/cache``, with the thread counts of the Makefile:

- Partition r18 and top t30 at ``778112a`` (``make synth-probe``, r10's
  order, then ``make final-aar_partition abstract synth-hussar_aar`` and
  ``make final abstract``). ``make base-check``: all 25 files the same as
  release 1.4's. So r18 is r13 and t30 is t25, byte for byte.
- Top t31 at ``7828adc``: the top again from its floorplan, since its SDC
  changed (``make route-hussar_aar``, then ``make final abstract``). Its
  routed database ``5_route.odb`` is t30's, byte for byte. Its ECO database
  differs from t30's in the masters of seven cells and in nothing else
  (instances, places, orientations and wires compared by a script of
  OpenROAD queries): ``wire1050`` ``BUFx12f``, ``place3363``, ``place3362``
  and ``place3361`` ``BUFx3``, ``place3360`` ``BUFx2``, ``_08727_`` and
  ``_10063_`` ``NOR2x2``, RVT to LVT. The FF session kept all seven.
  ``make base-check`` on t31: the 19 partition and top synthesis files the
  same, the six top final files different, as they must be.

The routing stage's watchdog sleeps (README, open items) held t30's global
phase for 14 minutes until they were ended by hand; during t31 a shell loop
ended each such sleep once its shell had gone.

Results on t31
--------------

``make flat-timing`` (both levels' final netlists and SPEF, six sessions):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ``rst_n`` to ``frag_ready``
     - ``rst_n`` to ``m_axis_tvalid``
     - ``ring_rst_n`` to ``ring_out_valid``
   * - ``func`` and ``shift``, SS
     - +44.4 ps (455.6 against 500.0)
     - +81.1 ps (518.9 against 600.0)
     - +586.9 ps (413.1 against 1000.0)
   * - ``func`` and ``shift``, FF
     - +235.2 ps
     - +299.5 ps
     - +763.4 ps

No other constrained path runs through a set or clear arc in ``func`` or
``shift``, and none of hold. Flat setup at SS is +17.8 ps in ``func``
(t30: +17.8), hold +15.4 ps at SS and +4.2 ps at FF (t30: the same), and
``capture`` setup at SS +269.3 ps (t30: +241.2 ps), on ``rst_n`` into the
core synchronizer's reset pins under the SDC's bound, through two of the
swapped buffers (``wire1050``, ``place3363``). "Every check is met."

With ``CLEAR_ARCS=off`` on t31 (``scripts/flat_timing.sh`` into its own
folder) each of the four ``func`` and ``shift`` sessions stopped with "FAIL
no path from rst_n to frag_ready (clear arcs off)", the script wrote no
table and exited with 1, as the check must while the arcs stay off.

The top's sign-off s66 gave SIGNOFF PASS on t31 (30 checks passed; setup
at SS +19.9 ps, hold at FF +4.5 ps, power 148.36 mW, as on t25), with its
exceptions check passing on the new SDC. The partition's s64 gave SIGNOFF
PASS on r18. The top's own checks of ``make signoff`` (``measure``,
``spares``, ``decap``, ``check-test-enable``, ``four-state``, ``scan-sim``)
passed on t31; ``runs/spares/hussar_aar.tsv`` and the picture
``runs/pictures/hussar_aar_final.png`` came out byte for byte as committed.
``make handoff`` from s64 and s66 wrote t31's hand-off, whose summaries
replace release 1.4's in ``runs/handoff/`` (IR at 1.25 times the workload
1.448% VDD and 1.231% VSS, as before; ``capture`` setup at SS +269.3 ps
against +241.2 ps). Excerpts:
``runs/excerpts/k1_reset_clear_arcs.txt``.

What stays open
---------------

- The flow's repairs before the routed ECO do not see these paths, so the
  ECO's Vt swaps are the only repair; a layout whose path were all LVT
  would need another step.
- The ring's bound is set in ``scripts/lib/clear_arcs.tcl`` and is not in
  the SDC or the hand-off SDC. Sign-off run s67 tried it: in a scratch
  clone whose top SDC added ``set_max_delay`` (``reset_bound`` + 4,000 ps)
  and ``set_false_path -hold`` from ``ring_rst_n`` to ``ring_out_valid``,
  ``signoff run --only exceptions`` on t31 failed with "2 of 16 exceptions
  match no path in any mode", those two.
- No ``--record`` or ``--release`` run was made, and no release is cut
  from t31.
- The ECO session's swap loop repeats the inner loop of ``swap_on_misses``
  (``flow/stages/eco_swaps.tcl``), which stops at a path's output port;
  changing that procedure would rebuild the partition's ECO, whose layout
  stands as release 1.4's.
