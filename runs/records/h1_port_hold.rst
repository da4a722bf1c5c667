Hold h1: port hold against sign-off's reference register
========================================================

Release 1.2's top missed release 1.0's setup margin at SS (+6.3 ps against
+10.8 ps) because its hold repair timed the port paths against the wrong
register. The port budgets count from the register whose clock arrival lies
nearest the mean, which the constraints choose as they are read. With SS and
FF loaded in one session, as in the flow's clock and routing stages, that is
one register for both corners, and on run t19 it lay 58 ps earlier at SS than
the register that sign-off, with SS alone, chooses (record r9_t19).

Release 1.3's top (t23) shows how far that reached. Timed one corner a
session on its final database and SPEF (``scripts/port_paths.tcl``), 592 of
the 594 paths from the fragment inputs to their registers carry
``HB4xp67`` hold cells, 898 of them (735 LVT, 163 RVT), most of them in
pairs between the port and its input buffer::

    frag_data[258]  u_hub.u_crossbar.skid_beat[146]_reg/D  82.8  hold7845:HB4xp67_ASAP7_75t_L hold6580:HB4xp67_ASAP7_75t_L input3774:BUFx4_ASAP7_75t_L

Its sessions named the same registers as sign-off's constraints:
``u_ring.u_core_port.cfg_tolerance[4]_reg`` at SS and
``u_hub.u_crossbar.skid_beat[178]_reg`` at FF.

Change
------

Every stage that repairs hold now leaves the port paths out of its session
of both corners (``exclude_port_hold``, a hold false path from the data
inputs and to the outputs for that session alone) and repairs them in
sessions of one corner. After the clock and routing stages,
``flow/stages/port_hold.tcl`` repairs port hold at SS, then at FF, and a
second session at SS shortens or removes each hold cell of the FF session
that leaves less than 20 ps of setup at SS. The routing stage's sessions
each route globally in full first. The ECO's sessions of one corner read
the routed SPEF before the constraints, so they choose the register on
routed parasitics: SS slows port hold misses at SS, FF slows them at FF,
and a last SS session takes back any FF swap that leaves setup at SS under
the level's target. Each session names its reference register in its log,
and ``scripts/reference_check.py`` compares the ECO's registers with those
in sign-off's constraints.

Partition
---------

The partition (r13) repairs its port hold at the clock stage: 164 cells at
SS and 343 at FF, none of which left less than 20 ps of setup at SS. Its
routing stage added one at FF, and its ECO's sessions swapped none. Its
fragment inputs' 71 paths carry 279 hold buffers (``BUFx2``), against 347 on
release 1.3's partition (r10), since the partition's inputs come from the
hub with no minimum delay:

.. list-table::
   :header-rows: 1

   * - partition
     - paths with hold cells
     - hold cells
     - worst setup / hold from the fragment inputs at SS (ps)
     - at FF (ps)
   * - r10 (release 1.3)
     - 71 of 71
     - 347
     - +56.1 / +81.1
     - +212.5 / +28.6
   * - r13 (release 1.4)
     - 71 of 71
     - 279
     - +60.0 / +82.0
     - +210.9 / +28.1

The ECO's sessions chose ``u_input_queue.storage[10][4]_reg`` at SS and
``u_input_queue.storage[10][35]_reg`` at FF on routed parasitics, the same
registers as sign-off run s53 (``make reference-check-aar_partition``). The
check was seen to fail against release 1.3's sign-off folder, whose
registers differ, and on a missing folder.

The capture-register delay
--------------------------

The partition's first 1.4 build (a4) ended at -31.3 ps of setup at SS once
routed, on a path from ``tolerance[0]_reg`` into
``u_insert_unit.capture_high``. The register tree and the gated trees share
only the clock root, so the path carried both branches' derates, launched at
450 ps and captured at 352 ps. Every cell on it was LVT, so the ECO found no
swap. The clock stage now delays the capture registers of paths under 20 ps
of setup by a ``BUFx4`` a round on their leaf nets, where the register keeps
40 ps on its own output:

.. list-table::
   :header-rows: 1

   * - run
     - capture registers delayed (rounds)
     - setup at SS, clock stage (ps)
     - global route after repair (ps)
     - routed, after the ECO (ps)
   * - a4
     - none
     - -34.4
     - -58.6
     - -31.3
   * - r13
     - 250, 99 and 45 (3)
     - +1.1
     - -8.1
     - +17.8 (sign-off s53)

Top
---

The top's clock stage session of both corners read +1.2 ps of setup, and
its SS session, on its own reference register, -29.0 ps at ``scan_out[18]``.
The top's sessions therefore run a script of their own
(``flow/hussar_aar/port_hold.tcl``) that repairs setup at SS in the SS
session too, which took that to +11.7 ps. The SS session added 582 port hold
cells and the FF session 2, one of which left -80.7 ps of setup at SS and
was removed in the second SS session (its first build of the stage stopped
there with EST-0104, since the removal needs the wires estimated again after
the swaps of the shortening). At the routing stage the SS session added 117
cells, the FF session none.

The routing stage's rounds no longer repair hold at the top. On t24 the
first round's hold repair added 21 cells in 20 minutes of passes, for 253
endpoints at most 14.7 ps short, most of them scan inputs of the stream's
first stage under its 38 ps uncertainty, and the round limit stopped the
stage. Without it, four scan paths ended under the hold targets at sign-off
(run s55 on t24, SIGNOFF FAIL)::

    hold/func/FF  fail -0.006768 ns, u_hub.u_gather.g_queue[2].u_queue.entry[4][4]_reg/QN to u_hub.u_stream.place_2[111]_reg/SI

with ``write_pointer[3]`` at +2.2 ps and ``place_2[118]`` at +3.0 ps at FF
and ``test_result[15]`` at +14.1 ps at SS. Each runs from a QN or a scan
buffer straight into the SI pin, so the ECO's swaps cannot slow it. The top's
final stage now puts an inverter pair from the nearest spare group in front
of each of the four SI pins by the metal-only stage
(``eco/hussar_aar/hold_scan_inputs.tcl``), which gives t25.

.. list-table::
   :header-rows: 1

   * - top
     - fragment-input paths with hold cells
     - hold cells on them
     - setup at SS, worst / fragment inputs / stream's first stage (ps)
     - hold at SS, FF (ps)
   * - t23 (release 1.3, s52)
     - 592 of 594
     - 898 ``HB4xp67``
     - +6.3 / +20.7 / +6.3
     - +23.1, +7.7
   * - t24 (s55)
     - 596 of 596
     - 679 ``HB4xp67``, 1 ``HB2xp67``
     - +20.0 / +33.8 / +20.0
     - +14.1, -6.8
   * - t25
     - 596 of 596
     - as t24
     - +19.9 / +33.8 / +19.9
     - +15.4, +4.5

The fragment inputs still carry hold cells, fewer of them: with SS alone
the sessions still find the fragment inputs' capture registers later than
the reference register, at SS by up to 87.8 ps before the repair at the
clock stage. Setup through them at SS rose from +20.7 to +33.8 ps, and the
worst setup at SS moved to the stream's first stage, from ``m_axis_tready``.
The fragment-input figures are OpenRCX's, timed one corner a session
(``make port-paths-hussar_aar``); the worst setup and hold are sign-off's.

On t25 the ECO's sessions chose ``u_hub.u_crossbar.in_tile_end[0]_reg``
(``clk``) and ``u_ring.u_node.failures[15]_reg`` (``ring_clk``) at SS and
``u_hub.u_gather.g_queue[3].u_queue.entry[5][22]_reg`` and
``u_ring.u_node.failures[27]_reg`` at FF, the registers of sign-off run s56
(``make reference-check-hussar_aar``). Flat timing reads setup +17.8 ps at
SS, hold +15.4 ps at SS and +4.2 ps at FF (``make flat-timing``), against
+6.3, +23.1 and +5.1 ps on release 1.3.

Not checked
-----------

The partition's port hold sessions were kept as the partition was built, so
they neither repair setup at SS nor estimate the wires again before a
removal, which they did not need. The stream's first stage has no separate
before-and-after run at the top's routing stage, and trial a3's case was
not rebuilt. The fragment inputs' hold cells were not taken apart path by
path to find why SS alone still asks for them.
