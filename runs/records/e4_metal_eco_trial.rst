Run e4: metal-only ECO trial on the 1.2 partition base
======================================================

Run e4 ran the metal-only ECO stage once, with its eight threads, on a copy
of ``6_final.odb`` of run r10, release 1.2's partition at commit
``590ce46`` (r11's is byte-identical). Its own detailed routing had ended
with no violation. The change was
``eco/aar_partition/trial_inverter_pair.tcl``. The base was copied into the
build folder of a scratch copy of the tree, and the stage wrote to a scratch
output folder. The trial is not released, and it changed no released
database.

The change
----------

The two inverters of spare group 13 were put in series on
``u_resolve_unit.capture_color[77]``. This two-pin net runs 18.4 um straight
up from its INVx1 driver ``_21335_`` to the D pin of
``u_resolve_unit.order_color[77]_reg``. The group stands beside the middle
of that run, so both inverters lie within 11.3 um of both pins. With the
base's extracted parasitics the register had 732.0 ps of setup slack at SS,
and 139.9 and 66.2 ps of hold slack at SS and FF. The net was picked from the
two-pin nets whose pins lie within 20 um of a group's inverters, with over
300 ps of setup and 40 ps of hold at the worst corner. It ends on a
register, and the pair adds about 0.5 um to its path.

The stage and both sign-off runs were run from the root of the scratch
copy (``$COPY`` below), with the output in ``$SCRATCH/out``::

    make eco-metal-aar_partition BASE=$COPY/build/aar_partition/6_final.odb \
      CHANGES=$COPY/eco/aar_partition/trial_inverter_pair.tcl OUT=$SCRATCH/out
    signoff run signoff/aar_partition_metal_trial.toml --only frozen \
      --out $SCRATCH/signoff -D base=$COPY/build/aar_partition/6_final.odb -D eco=$SCRATCH/out
    signoff run signoff/aar_partition_metal_trial.toml --only frozen,routing -v \
      --out $SCRATCH/signoff_routing -D base=... -D eco=...

Step times
----------

Other builds and sign-off runs shared the machine (a load average of 10 to
19 on 15 cores), so the times compare only roughly.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
   * - start and ``read_db``
     - 10 s
   * - record of instances and fill
     - 1 s
   * - incremental global routing, edits included (4 nets)
     - 2 s
   * - detailed routing: pin access
     - 1 min 26 s
   * - detailed routing: track assignment
     - 9 s
   * - detailed routing: iteration 0
     - 9 min 26 s
   * - detailed routing: iteration 1
     - 8 min 9 s
   * - detailed routing: iteration 2
     - 3 min 20 s
   * - ``detailed_route`` in all
     - 1356 s
   * - ``check_antennas``
     - 4 s
   * - cell and fill check, writing the database
     - 2 s
   * - whole make target
     - 22 min 59 s

What the router did
-------------------

Global routing rerouted only the four touched nets, the tie net of group 13
among them::

    eco_metal: destroyed the wires of 4 nets: trial_inverted trial_restored spare_g13_tie_low {u_resolve_unit.capture_color\[77\]} (13 s)
    [INFO GRT-0009] rerouting 4 nets.

Detailed routing then worked over the whole die, as in run e3. It analyzed
pin access for every instance, assigned tracks to every guide, and passed
over the whole die in each iteration::

    #scanned instances     = 72823
    [INFO DRT-0157] Number of guides:     205845
    [INFO DRT-0184] Done with 119936 vertical wires in 5 frboxes and 85879 horizontal wires in 4 frboxes.
    [INFO DRT-0199]   Number of violations = 185.
    [INFO DRT-0199]   Number of violations = 178.
    [INFO DRT-0199]   Number of violations = 178.

Iteration 0 left 179 metal spacing markers, three shorts and three
end-of-line keep-outs. Iteration 1 cleared the shorts, the keep-outs and one
spacing marker, and iteration 2 changed nothing. The base's own routing took 12 min 38 s for
iteration 0 and 45 min 12 s in all at eight threads, so the ECO's routing
cost half of a full route.

Markers
-------

``eco_metal_drc.rpt`` holds 178 markers, all of them metal spacing::

    Viol/Layer          M1     M2
    Metal Spacing       27    151

Each marker involves one of the 131 clock nets that carry the tree's
non-default rule. Of the 178, 146 are against VDD or VSS and 32 against
signal wires, cell shapes or another clock net, and they lie on 105 clock
nets. None names a net that the change touched. The DEF of each database
was compared, net by net. The geometry changed only on
``u_resolve_unit.capture_color[77]`` and ``spare_g13_tie_low``, and the two
new nets were routed. The 131 clock nets kept their points and vias, but
lost the TAPER keyword on some of their wires (1,482 TAPER keywords in the
base, 394 after). As in run e3, the router then holds those wires to the
rule's double spacing, and the markers come from that.

The stage's own checks passed, and it wrote the database::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    eco_metal: 0 instances added, 0 removed, 0 resized, 0 moved; fill shapes changed: 0 (1375 s)

Sign-off
--------

The frozen check passed::

    PASS  frozen       3 of 3 items passed, 59 s
    SIGNOFF PARTIAL aar_partition_metal_trial (not signed off): 1 passed; not run: lock, ...

Its figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized``
0, ``cells_moved`` 0 and ``nets_rerouted`` 120. The items
``base_layers``, ``pins`` and ``outline`` read 0 changes each.

The routing check accepts the router's end state. It holds nets with a
non-default rule to the LEF's spacing, and says so::

    PASS  routing      5 of 5 items passed, 225 s
            pass opens: 0 of 29149 signal nets open
            pass rules: 0 violations
            pass shorts: 0 shorts
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Timing of the endpoint
----------------------

OpenSTA timed ``u_resolve_unit.order_color[77]_reg/D`` against the flow SDC
with propagated clocks, SS and FF in one session. Before the change it used
the base's SPEF from ``6_report``. After the change the ECO database was
extracted by OpenRCX with the same rules and commands in a scratch session,
since the stage extracts nothing. Two fewer drivers were unannotated after
it (715 against 717), and those were the two inverters' outputs. In ps:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack at SS
     - 732.0
     - 701.6
   * - setup slack at FF
     - 844.5
     - 831.4
   * - hold slack at SS
     - 139.9
     - 164.4
   * - hold slack at FF
     - 66.2
     - 76.8
   * - worst setup slack of the partition
     - 16.6
     - 16.6
   * - worst hold slack of the partition
     - 4.0
     - 4.0

On the setup path at SS the pair adds 21.8 and 31.6 ps, and the driver
gains 18.4 ps, since its load fell from 4.1 to 2.0 fF.

Not checked
-----------

The router stopped after iteration 2, as ``eco_metal_end_iteration`` sets,
so it is not known whether more iterations would clear the clock-net
markers. Only the frozen and routing checks of sign-off ran. Equivalence,
timing, DRC and LVS were not run on the ECO database, and neither were the
final stage, its GDS nor flat timing. ``check_antennas`` passes trivially
here, because ASAP7 has no antenna rules.
