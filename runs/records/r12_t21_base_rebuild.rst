Runs r12 and t21: release 1.2 rebuilt from its tree
===================================================

Release 1.3 changes the top by metal only, so its base must be release
1.2's layout exactly. Release 1.2's tree at its release commit ``eab5285``
was built again from an empty build folder, to see whether it still gives
release 1.2's databases (r10 for the partition, t20 for the top) and so can
serve as the base of a clean 1.3 build.

Partition (r12)
---------------

``make base`` at ``25a4f76`` took release 1.2's tree from git into
``build/base/tree`` of a clean clone and ran its own make there
(``final abstract`` and the synthesized netlists), two jobs at a time.

The partition's synthesis already differed from r10's. Yosys's ``insbuf``
pass, which buffers the four constant ``scan_out`` bits from one tie net,
added its buffers for ``scan_out[2]`` and ``scan_out[3]`` in the other
order::

    r10:  Add aar_partition/$auto$insbuf.cc:97:execute$73724: \scan_out[0] -> \scan_out[3]
          Add aar_partition/$auto$insbuf.cc:97:execute$73725: \scan_out[0] -> \scan_out[2]
    r12:  Add aar_partition/$auto$insbuf.cc:97:execute$73724: \scan_out[0] -> \scan_out[2]
          Add aar_partition/$auto$insbuf.cc:97:execute$73725: \scan_out[0] -> \scan_out[3]

The two netlists differ only in which of the two buffers drives which port,
but the cell order differs, so every later stage took another path. The
clock stage read -35.4 ps of setup at SS before its repair, and the routing
stage stopped in the incremental global route after its repair::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The order is not random from run to run. Three more syntheses of the same
tree in this session gave byte-identical netlists with r12's order: at
``/work/rel15x``, a path as long as r10's, and at ``/work/r``, with an extra
environment variable of 0 to 63 characters, on one CPU and on four, and with
Yosys's Liberty cache removed. The partition builds of earlier sessions differ between sessions,
each session keeping to one order: r10 and r11 (one session), and the
builds in ``rel11``, ``rel12`` and ``rel13``, put ``scan_out[3]`` first,
while ``rel14`` put ``scan_out[2]`` first. The cause was not found.

Top (t21)
---------

The top was rebuilt clean at ``eab5285`` in a scratch tree on release 1.2's
partition, whose database and views were copied from r10's build folder with
its stage stamps. make reran the partition's timing ECO there, since one
stamp of that folder had been rewritten by an aborted run, and the ECO
wrote a ``5_eco.odb`` byte-identical to r10's, so no later partition stage
ran. The top's synthesis, floorplan, placement, scan chains and clock tree
came out byte-identical to t19's (which t20 kept)::

    same 1_synth.v
    same 2_floorplan.odb
    same scan_chains.txt
    same 3_place.odb
    same 4_cts.odb
    same 5_1_grt.odb
    same 5_route.odb
    same 5_eco.odb
    same 6_final.odb
    same 6_final.v
    same 6_final_pg.v
    same 6_final.def

The whole top, final database, netlists and DEF included, is byte-identical
to t20. Built clean in one step, the 1.2 top gives t20, so t20 stands as the
base; its two-step build changed nothing. The top's synthesis of the 1.2 RTL
also repeats byte for byte in this session.

Outcome
-------

Release 1.2's databases cannot be rebuilt from its tree on this machine,
because its partition synthesis no longer repeats across sessions. The base
of release 1.3 is therefore release 1.2's own final databases, archived in
``eco/base/release_1.2`` with the partition's synthesis and both levels'
scan chains (the files that no database holds), 10.8 MB compressed. ``make
base`` unpacks them into release 1.2's tree and writes the netlists, DEF,
SPEF, GDS and the partition's views with that tree's scripts. All 23 files
match the checksums taken from r10's and t20's build folder
(``eco/base/release_1.2.sha256``), which also match r11's files wherever
r11 has them. The regenerated files show that release 1.2's final-stage
scripts repeat byte for byte from a database, on this machine too.

The base check was seen to stop the change. With one line appended to the
base's top DEF, ``make eco-metal-hussar_aar`` ended at the check::

    base_sums: FAIL hussar_aar/6_final.def: d2d53d667de2b1af where the release has 26dd660769b67231
    base_sums: FAIL 1 of 23 files differ from eco/base/release_1.2.sha256
    make: *** [Makefile:263: base] Error 1

Not checked
-----------

Why Yosys orders the two buffers differently from one session to the next
was not found. ``make base-rebuild`` repeats r12's rebuild; it was not run
again after r12.
