Runs r13 and t25: release 1.4 from the 1.3 RTL
==============================================

Release 1.4 builds both levels again by make from the 1.3 RTL, as the base
of the next metal-only change. This record gives the build, its session's
synthesis order probe and the base's checksums. The causes that it removes
are in records y1_synthesis_order, g1_incremental_route and h1_port_hold,
and the metal-only trials on it in e10_metal_trials_1_4.

Build
-----

A clean clone (``/work/rel25``) with an empty build folder ran ``make
synth-probe`` and ``make final abstract`` from ``915d6a8``::

    synth_probe: insbuf order scan_out[1] [3] [2], bdf16d70317e1645, r10's netlist

A plain shell of the same session gave r12's order (record
y1_synthesis_order), and both levels' 1.4 netlists were the same in both.
Flow fixes found during the build were committed and pulled into the
clone, and make rebuilt the stages whose inputs changed:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - stages rebuilt
   * - ``fc9cd2d``
     - the capture-register delay lists its endpoints before timing them
       (stale paths crashed the partition's clock stage)
     - partition from its clock stage
   * - ``b3f47fa``
     - three rounds of that delay, on paths under 20 ps of setup
     - partition from its clock stage (r13)
   * - ``1c78b32``
     - the top's port hold sessions estimate the wires before a removal
       (EST-0104) and repair setup at SS
     - top from its clock stage
   * - ``98116db``
     - no hold repair in the top's routing rounds (round limit)
     - top from its routing stage (t24)
   * - ``4d2040c``
     - the top's final stage puts spare inverter pairs on four scan inputs
     - top final stage (t25)

Sign-off gave SIGNOFF PASS on r13 (s53, ``--record``) and on t25 (s56),
after SIGNOFF FAIL on t24 (s55, hold at FF -6.8 ps on one scan input).
The release commit ``2d54303`` adds their figures and the base's checksums
and archive, and changes no stage input; s57 (top) and s58 (partition) ran
``--release`` there, SIGNOFF PASS.

Base checksums
--------------

``make base-sums`` wrote the checksums of 25 files of both levels (the
synthesized and port netlists, scan chains, final databases, netlists, DEF,
SPEF without its date line, GDS without its time stamps, and the
partition's abstract and three timing views) to
``eco/base/release_1.4.sha256``. ``make base-archive`` packed each level's
synthesis, scan chains and final database into ``eco/base/release_1.4``
(10.5 MB), and each archived file was unpacked and compared with the build,
byte for byte.

No second clean build was made in this session, and the checksums will not
be matched as the flow stands. r13 and r15 had byte-identical placements,
and their clock stages, on one thread, legalized them to the same 136,873.9
um of wire, but ``optimize_mirroring`` then left 133,813.2 and 133,814.0 um
(r14: 12,355 cells mirrored, against 12,356), so their clock-stage
databases differ. The top's clock stage repeated its mirroring (7,096 cells)
in its two runs on six threads. Until a later session's build matches,
release 1.4's base is the archive.

Not checked
-----------

``make base-check`` was not run against a second build. Whether the top's
routing and later stages repeat byte for byte was not tried.
