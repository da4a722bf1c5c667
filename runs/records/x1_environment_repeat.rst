Repeat x1: a layout that follows the environment
=================================================

The fault
---------

``make signoff`` from a clean checkout of ``81cb4b7``, run with a variable of
1,000 characters added to make's environment, stopped in the top's final
stage::

    eco_metal: connected spare_g35_inv_1/A to _00915_ (12 s)
    eco_metal: moved u_hub.u_stream.place_2\[111\]_reg/SI from _02266_ to g35_hold_restored (12 s)
    Error: eco_metal.tcl, 231 eco_metal: no net scan_hold_net_6254554
    make: *** [Makefile:308: build/hussar_aar/6_final.spef] Error 1

There were two causes. The partition's clock stage ended with
``optimize_mirroring``, whose result follows the process's heap, so that
build had another partition, and from it another top, than release 1.4's.
Its hold cells and net names were not t24's. The top's final stage then
applied ``eco/hussar_aar/hold_scan_inputs.tcl``, a metal-only change
written for the routed top t24 that names t24's nets. The metal-only stage
checked each object only at the edit that used it. So the change stopped at
its second pair, after the first pair had already moved a scan input onto
a register outside its chain.

The check that fails before the mend
------------------------------------

``scripts/env_repeat.sh LEVEL STAGE...`` (``make env-repeat``) runs the
named stages of a built level again, in two scratch trees. Each run starts
from a copy of the build's own input to the first stage. One tree has a
1,000-character variable added to the environment and the other runs with
``GLIBC_TUNABLES=glibc.malloc.tcache_count=0``. Every database and hold-cell
list that the stages write must match the build's byte for byte. The check
was run on the partition's clock stage with ``81cb4b7``'s flow, on r19
(release 1.4's partition, built at ``3185edf``)::

    env-repeat-aar_partition: pad: 4_cts_1.odb differs from the build's
    ...
    env-repeat-aar_partition: tcache: 4_cts.odb differs from the build's
    env-repeat-aar_partition: FAIL the stages cts follow the environment

.. list-table::
   :header-rows: 1

   * - run of r19's clock stage, ``81cb4b7``
     - cells mirrored
     - ``4_cts_1.odb``
     - SS hold cells
     - ``4_cts.odb``
   * - r19, as built by make
     - 12,356
     - ``e3dab5d0``
     - 164
     - ``36cedfbf``
   * - 1,000-character variable
     - 12,356
     - ``0ab5e5a9``
     - 171
     - ``c5934725``
   * - thread cache off
     - 12,357
     - ``4dead393``
     - 171
     - ``c5934725``

The mend
--------

Neither the placement stage nor the clock stage calls
``optimize_mirroring`` now (``681a1bf``). Because of the change, the partition and
the top are new layouts, r21 and t33.

The metal-only stage now sources a change twice
(``flow/stages/eco_metal_edits.tcl``). The first pass only checks. Each
command must find its instance, pin and net, and the state it needs,
against the base as the change's earlier commands would leave it. The second
pass makes the edits. ``eco_expect_net`` states the net that a pin of the
base is on, and ``eco_inverter_pair``, which t24's change now uses, checks
the pin's net first. ``tests/eco_metal/check.tcl`` (CI) builds a small
block of kit cells and runs eleven cases. Changes with a missing register,
net or spare group stop before any edit, and so do a net on another pin, a
failure after edits that fit, a spare used twice, a change with no edit, and
t24's change itself. One change that fits is made. The CI steps also show
the test failing with the check pass made an edit pass, and with the net
check taken out. On t32's routed database, which has t24's names, t24's
change passes its check with 37 edits.

No level's final stage takes a change now (``final_change.<level>`` in the
Makefile). t24's change stays in ``eco/hussar_aar/`` and is built at
``81cb4b7``.

The routed ECO's clock gate step
--------------------------------

On r21, the first partition of this flow, setup at SS ended at +10.1 ps on
one clock gate's enable (``_31173_/ENA``, ``ICGx1_ASAP7_75t_R``), under the
partition's +14.0 ps target. The routed ECO's Vt swaps cannot speed that
path, which is LVT already, and its clock gate step only took gates whose
enable missed. From ``883b37c`` the step tries as LVT every gate whose
enable is under the level's setup target, with the same guard as before (a
swap stands only if the worst setup slack does not fall and the worst hold
slack stays above the lesser of its old value and 1 ps). On r21's routed
database it swapped that one gate, giving r22::

    5_eco: 1 clock gates swapped to LVT (101 s)
    worst slack max 16.3
    worst slack min 9.2

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - hold at SS, FF
     - utilization
     - VDD, VSS drop
     - sign-off
   * - r19 (release 1.4's partition)
     - +17.8 ps
     - +27.3, +10.2 ps
     - 54.55%
     - 0.208%, 0.187%
     - s68 PASS
   * - r21
     - +10.1 ps
     - +25.3, +9.2 ps
     - 54.56%
     - 0.207%, 0.186%
     - s70 PASS
   * - r22
     - +16.3 ps
     - +25.3, +9.2 ps
     - 54.56%
     - 0.207%, 0.186%
     - s71 PASS

The builds in two environments
------------------------------

The project's checkout built r22 and t33 by make from a plain shell. A
clean clone of ``681a1bf``, with an empty build folder, ran ``make
abstract`` with a 1,000-character variable in make's environment and
``GLIBC_TUNABLES=glibc.malloc.tcache_count=0``, at a lower priority, and
took ``883b37c`` in before its partition's ECO stage (r23). Every one of
the partition's 35 databases, netlists, views, lists and scan chain files
is r22's, byte for byte, and its SPEF and GDS are r22's once their time
stamps are set aside (``scripts/base_sums.py``).

The top was built on r22 in both trees. t34, the clean clone's top, matched
t33 in all 17 files through the routing stage's global phase (synthesis,
floorplan, placement, the clock stage's four databases and two hold-cell
lists, the routing stage's five global-route databases and two lists).
Its detailed routing then left t33's violation counts in every iteration
(5,817, 911, 577, 24, 3, 3 and 0), and all 28 of its stage files are
t33's, byte for byte, with SPEF and GDS t33's once their time stamps are
set aside. In that clone, ``scripts/base_sums.py check`` finds all 25 files
of ``eco/base/r22_t33.sha256`` the same::

    base_sums: PASS all 25 files match eco/base/r22_t33.sha256

``make env-repeat`` then passed at both levels on this flow, with the
placement and the clock stage of each level run again in both other
environments (excerpts).

t33 and its sign-off
--------------------

t33 takes no final-stage change. t24's change stops on it in its check
pass, before any edit and without writing a database::

    eco_metal: checking eco/hussar_aar/hold_scan_inputs.tcl (17 s)
    Error: eco_metal.tcl, 85 eco_metal: u_hub.u_stream.place_2\[111\]_reg/SI is on _02397_, not on _00915_: this is not the layout that the change was written for

Sign-off s73 fails on one pin's slew and passes every other check::

    FAIL  electrical   10 of 19 items passed, 88 s
            fail slew/func/SS: 1 pins over; worst rebuffer6218/A 0.3606 ns (at most 0.32)
    SIGNOFF FAIL hussar_aar (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The net ``net3872`` runs 203 um along the north edge from ``rebuffer3876``
(``BUFx16f_ASAP7_75t_L``, 17 ps of slew at its output) to
``rebuffer6218`` (``BUFx12f_ASAP7_75t_L``), with a ``BUFx2`` beside the
driver. The flow's own timing of the final database with its SPEF reads
360.6 ps there as well, so the slew is the wire's own and no Vt swap or
larger driver mends it. The flow repairs slew only on global-route
estimates, against the SDC's 250 ps, and not after detailed routing. The
pin's items stand in ``signoff/pending``, and the next attempt is a
repeater on the routed database or a slew repair on extracted wires.

.. list-table::
   :header-rows: 1

   * - figure
     - t32 (release 1.4's top with the reset-path swaps)
     - t33
   * - setup at SS
     - +19.9 ps
     - +13.9 ps
   * - hold at SS, FF
     - +15.4, +4.5 ps
     - +24.8, +5.5 ps
   * - flat setup, hold at SS, FF
     - +17.8, +15.4, +4.2 ps
     - +13.9, +24.8, +5.5 ps
   * - slew over the limit
     - none
     - 1 pin, 0.361 ns
   * - spares used
     - 8
     - 0
   * - power
     - 148.36 mW
     - 148.39 mW

What was not run
----------------

The clean clone's ``make signoff SIGNOFF_FLAGS=--release`` signed off r23
(s74, SIGNOFF PASS) and was stopped in the top's run, so that the session's
work could land; the clone's top sign-off and own checks did not run. Neither tree's routing, ECO and final
stages were run in a third environment. No metal-only trial was made on r22 or t33, and ``make
maps-<level>`` was not run on them.
