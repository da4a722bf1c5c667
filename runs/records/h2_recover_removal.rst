Hold h2: removing the FF session's hold cells at the top's routing stage
=========================================================================

The fault
---------

``make signoff`` from a clean checkout of ``3185edf`` stopped in the top's
routing stage, in a port hold session (``flow/hussar_aar/port_hold.tcl``,
record h1_port_hold)::

    [ERROR EST-0104] inconsistent parasitics state
    Error: port_hold.tcl, 117 EST-0104

OpenROAD names the last line of the top-level command that failed, and
line 117 closes the ``if`` that holds both the repair step and the second
SS session's recovery step, so the line alone does not tell which.

The second SS session times, at SS, each hold cell that the FF session
added. A cell that leaves less than 20 ps of setup is tried as a shorter
hold cell (``HB4xp67`` down to ``HB1xp67``, by ``swapMaster``), and a cell
that no shorter one saves is put back and removed by ``remove_buffers``.
After any such swap, ``remove_buffers`` stops with EST-0104 on global-route
parasitics. The script estimated the wires again from the global routes
before the removal, which had served at the clock stage on placement
parasitics; at the routing stage it does not clear the state, and neither
does a full ``global_route`` before the estimate (sessions below). The
step had not run at the routing stage before: on the builds of this record
and of record h1, the routing stage's FF session added no hold cell at the
top, so its second SS session had nothing to time.

Trial
-----

``runs/records/h2_recover_trial.sh`` forces the case on a level's database
after the routing stage's FF session (``5_1_grt_3.odb``): it gives the
first cells of an earlier SS session's list the master
``HB4xp67_ASAP7_75t_L``, lists them as the FF session's and runs the second
SS session with a given setup floor in place of the level's 20 ps, with a
given script. It ran on this session's build (partition r19, top t32,
below):

.. list-table::
   :header-rows: 1

   * - database
     - cells, floor
     - script of ``3185edf``
     - script of this change
   * - top, ``5_1_grt_3``
     - 20 of the routing stage's SS session, 10 ps
     - stopped, EST-0104
     - 0 shortened, 2 removed, routed again
   * - top, ``5_1_grt_3``
     - all 117 of the routing stage's SS session, 40 ps
     - not run
     - 2 shortened, 2 removed, routed again
   * - partition, ``5_1_grt_3``
     - 20 of the clock stage's SS session, 10 ps
     - stopped, EST-0104
     - 10 shortened, 3 removed, routed again

The partition's own script (``flow/stages/port_hold.tcl``) swaps nothing:
its hold cells are buffers, since the kit's hold cells are kept from its
repairs (``offer_hold_buffers 0``). In a session of the top's old script
on the partition's database with 163 such buffers listed and no swap, all
163 were removed on global-route parasitics without an error.

Debugging sessions on the partition's database with 20 cells made
``HB4xp67`` and a floor of 1,000 ps (every cell tried down to ``HB1xp67``
and removed) placed the stop in ``remove_buffers``, after the loop of swaps
and after the new estimate, and gave:

.. list-table::
   :header-rows: 1

   * - before ``remove_buffers``
     - result
   * - ``estimate_parasitics -global_routing`` (the script of ``3185edf``)
     - EST-0104 in ``remove_buffers``
   * - ``global_route -congestion_iterations 50``, then ``estimate_parasitics -global_routing``
     - EST-0104 in ``remove_buffers``
   * - ``estimate_parasitics -placement``
     - 20 removed; ``global_route`` and ``estimate_parasitics -global_routing`` after it ran

Change
------

The second SS session removes on placement parasitics at both stages. At
the routing stage it routes globally again after any shortening or removal,
once the cells are legalized, so that its closing timing reads the changed
nets on global-route parasitics; the detailed phase of the stage routes
globally again from the written database in any case. A session that
changes nothing runs as before: on the partition's routing stage database
with its one FF session cell (kept), the changed script and the old one
wrote the same database, byte for byte.

Build
-----

``make signoff`` ran in this session's checkout from an empty build folder
at ``3185edf``, with this change's script in the working tree before the
top's clock stage began (committed as ``776d359``), so that the top's
sessions ran the changed script:

- Partition r19: ``scripts/base_sums.py check`` found its 16 files of
  ``eco/base/release_1.4.sha256`` the same as release 1.4's. Its routing
  stage's FF session added one hold cell, which the second SS session kept.
- Top t32: its routing stage's SS session added 117 hold cells and its FF
  session none, as in record h1, so the changed step had nothing to do.
  Its 25 files but the six final ones are release 1.4's, and the six final
  ones have t31's checksums (record k1_reset_clear_arcs), so t32 is t31
  byte for byte. The global phase of its routing stage waited 13 minutes
  on the watchdog's orphaned ``sleep`` until it was ended by hand.
- Sign-off s68 (partition r19) and s69 (top t32), run by ``make signoff``:
  SIGNOFF PASS at both, with the figures of s64 and s66 (partition setup
  +17.8 ps at SS and hold +10.2 ps at FF; top setup +19.9 ps at SS, hold
  +4.5 ps at FF, 148.36 mW). Flat timing then read "Every check is met".
- ``make signoff`` then stopped at ``measure-aar_partition``, on release
  1.4's utilization miss (``FAIL utilization 54.5% with macros (target 54%
  within 0.5)``), and so left the rest of the project's own checks unrun.
  It now runs them through ``make own-checks``, which runs each of them,
  then fails and names those that failed. Run on r19 and t32, ``make own-checks`` passed flat timing and, at both
  levels, spares, decap, scan shift, four-state and test enable, and the
  top's measure; ``measure-aar_partition`` failed on that miss alone, and
  the target failed, naming it.

Why a build elsewhere reaches the step
--------------------------------------

The partition's clock stage ends with ``optimize_mirroring``, whose result
follows the process's heap (records r16_r17_base_repeat and
y1_synthesis_order). From r19's placement, the first session of the
partition's clock stage was run by hand in two scratch folders, at one
thread as in the flow, once with a variable of 1,000 characters in its
environment and once with ``GLIBC_TUNABLES=glibc.malloc.tcache_count=0``.
Each wrote another ``4_cts_1.odb`` than r19's: 8 cells in another
orientation, and not the same 8 in the two (clock buffers such as
``delaybuf_33_clk`` and ``delaybuf_90_clk``, and hold buffers), with every
cell on the same site. The stage's three port hold sessions, run after it
in the same environments, did not set them back: each ``4_cts.odb``
differs from r19's. The first run's partition (r20) was then routed by
make from that clock stage database, in a clean clone of ``776d359`` with
the same variable, and its routing stage databases differ from r19's too,
with the same worst slacks in the port hold sessions' logs (-8.1 ps setup
and +86.6 ps hold at SS). r20 was stopped in its detailed routing, so that
the session's runs could end in time, and no top was built on it.

The top's own stages did not follow the environment in the one trial
made: a clean clone of ``3185edf`` with r19's partition and the
1,000-character variable built the top's synthesis, floorplan, placement
and clock stage databases byte for byte as t32's, and was stopped in its
routing stage.

A build in another environment can therefore give another partition, and
so another top, whose routing-stage FF session may add hold cells that
the second SS session must time; that is the step that stopped. Such a
build's sign-off figures are its own: none was run to sign-off here.
