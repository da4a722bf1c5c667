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

TOP_RESULTS

Not checked
-----------

NOTCHECKED
