Partition i1: SRAM power counted twice
======================================

The partition's sign-off run s2 reported 76.0 mW, of which 68.2 mW were its
eight register-file macros, 8.5 mW each. The specification gives 3 mW for a
128x64 two-port at full access, and the power check adds that figure to each
instance on top of whatever the macro's Liberty view charges. The kit's fake
view charges 1.345 pJ on each edge of each of its two clocks and 129 uW of
leakage, 5.5 mW an instance at 1 GHz, from the power check's instance list::

    entry[0].pair[0].u_regfile.u_macro  fakeregfile_128x64  0.005397  5.5e-06  0.000129  0.005532

Each SRAM so counted 5.5 mW of the view plus the 3 mW estimate. The top
takes each partition's power from the partition's own run, so every
partition stood at the top with 44 mW too much, and the top's IR drop of
2.19% (limit 1.9%) fell on the partitions' supply pins.

``scripts/macro_views.tcl`` now writes copies of the two SRAM views without
their power groups into ``build/macros/`` (``make macro-views``), and both
sign-off configurations read those copies, so each SRAM counts the
specification's estimate alone. Timing arcs are the kit's.

A partial sign-off run (``--only power,ir``) on the routed database of r1:

.. list-table::
   :header-rows: 1

   * - SRAM view
     - power (mW)
     - of which SRAMs (mW)
     - IR drop (%)
   * - the kit's (run s2)
     - 76.0
     - 68.2
     - 0.30
   * - without power (i1)
     - 31.8
     - 24.0
     - 0.22

The top's own run is in ``runs/README.rst``.
