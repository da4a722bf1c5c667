Trials e10 and e11: the metal-only stage on release 1.4's base
==============================================================

Release 1.4 is the base of the next metal-only change, so the stage was
tried once on a scratch copy of each level's new final database with a
small change that leaves the function as it is: an inverter pair from two
spares of one group, put in front of a register's D pin
(``eco/<level>/trial_inverter_pair.tcl``). Each ran with ``make
eco-trial-<level>`` on four threads, beside other runs, and sign-off's
``frozen`` check compared it with the base (``signoff run
signoff/<level>_metal_trial.toml --only frozen``).

.. list-table::
   :header-rows: 1

   * - trial
     - level, base
     - change
     - router markers
     - nets with new wires
     - cells added, removed, resized, moved
     - ``frozen``
     - wall time (detailed route)
   * - e10
     - partition, r13
     - ``u_resolve_unit.capture_color[77]`` through ``spare_g37_inv_1`` and
       ``_2`` into ``u_resolve_unit.order_color[77]_reg/D``
     - 0
     - 4, all touched by the change
     - 0, 0, 0, 0
     - base layers, pins and outline: 0 changes
     - 986 s (952 s)
   * - e11
     - top, t24
     - ``_03155_`` through ``spare_g09_inv_1`` and ``_2`` into
       ``u_ring.u_core_port.cfg_clear_color[22]_reg/D``
     - stopped: DRT-1231 on ``u_hub.u_stream.place_0[111]_reg/SE``
     - n/a
     - n/a
     - not run
     - stopped 14 minutes into detailed routing
   * - e12
     - top, t25
     - e11's change, and ``eco_reroute_pin`` on that SE pin's net
     - 0
     - 5, all touched by the change or rerouted on purpose
     - 0, 0, 0, 0
     - base layers, pins, pin order, outline, ports and clock tree: 0 changes
     - 2,400 s (2,342 s), on four threads at low priority beside sign-off

On the partition the changed register kept 806 ps of setup and 77 ps of
hold at SS, and 890 and 32.9 ps at FF, on global routes before detailed
routing. No untouched pin blocked the router, so no net needed rerouting by
hand, where release 1.3's top change needed one (``net1036``, record
e5_e8_t23).

On the top the trial's first try stopped the stage's timing check with
STA-2201: the changed register's net carries paths of two clocks, and the
check read one path where it found two. The check now times every path it
finds (``flow/stages/eco_metal.tcl``). The second try stopped 70% into the
detailed route's first pass with DRT-1231 on the SE pin of
``u_hub.u_stream.place_0[111]_reg``, which no edit touched, away from the
change, as release 1.3's change stopped on a gather register's SE pin. Why
the router finds no access point on that pin of the base was not traced in
this session. The third try (e12), on t25 with that pin's net rerouted
(``eco_reroute_pin``), as release 1.3 did for ``net1036``, routed with no
marker, and the top's hold change (record h1_port_hold) reroutes the same
net. The change script ``eco/hussar_aar/trial_inverter_pair.tcl`` holds
e12's edits.

The SE pin's access point
-------------------------

Traced in the following session with ``runs/records/e10_pin_access.tcl``
on t24's routed database, e11's base (``6_final_routed.odb``), and on
t25's: the database holds one preferred access point for each signal pin
of ``u_hub.u_stream.place_0[111]_reg``, the SE pin (net ``net948``, a
scan-enable buffer's) among them; the detailed router's ``pin_access`` on
the whole block, run again, gives that pin one; and none of the 49,796 signal pins
of standard cells on t24 (nor of the 49,804 on t25) is without one. So the base
has an access point on that pin, and DRT-1231 comes from the detailed
router's ECO pass, which stopped on a pin of a net that no edit touched,
70% into its first pass, with its marker count rising from 0 to 2 on the
way. This is the trap that the sign-off tool's notes describe under
"closing", section "asap7, at 20,000 cells and more": an ECO's
``detailed_route`` on a routed block can stop with DRT-1231 on nets that
weren't touched, and routes once those nets' wires are destroyed too, as
e12 and t25 do for ``net948``. Which of the router's steps leaves the pin
without its access point in the ECO pass, and why on this pin, was not
traced: the router is a binary without its source on this machine.
