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

RESULTS

Not checked
-----------

NOTCHECKED
