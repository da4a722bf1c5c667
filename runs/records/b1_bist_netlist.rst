Memory test b1: all 34 macros from the ring on the final netlists
=================================================================

The memory test of every macro is run from the register ring on the final
netlist of the whole block. ``scripts/bist_netlist.py`` (``make bist-sim``)
compiles ``tb/gate/bist_netlist_tb.sv`` with the top's final netlist, the
partition's final netlist in place of each of the four black boxes, the
kit's logic models, the project's own flop and clock-gate models and the
project's macro models. The partition's instance is generated from its
netlist's own port list, so the same bench runs on netlists with and
without the partition's ``test_mode`` port. You give the build folder with
``--build`` (default ``build``).

The bench releases both resets and waits for the clearing pass. It then
reads 0x09 and 0x10 to 0x14 as 0, sends a BIST start with hop count 1
(which must pass unchanged and start nothing), writes 0x08, polls 0x09
until it leaves running, and reads 0x10 to 0x14. Every packet's forwarded
hop count and control byte are checked too. A case passes when the state
and all five failure registers read exactly the expected bits,
``frag_ready`` was low for at least the 2,560 cycles of the tile buffer
test, no stream beat appeared, and the macro model reports the injected
fault in exactly the one instance named. Each fault case injects one fault
through the models' ``+macro_fault`` hook into one macro.

Results
-------

The netlists were those of the previous build (partition r2, top t9), which
still have the partition's ``test_mode`` port. Icarus Verilog 13.0 without
delays, three simulations at a time on a loaded machine:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - 0x09
     - failure registers
     - result
     - simulation (s)
   * - ``good``
     - none
     - 02
     - all 00
     - pass
     - 128
   * - ``regfile``
     - bit 5 stuck at 1, ``u_partition_2``, ``entry[1].pair[1]`` (macro 3)
     - 06
     - 0x12 = 08, others 00
     - pass
     - 126
   * - ``regfile_coupling``
     - coupling, word 96 into word 32, ``u_partition_1``, ``entry[2].pair[0]`` (macro 4)
     - 06
     - 0x11 = 10, others 00
     - pass
     - 132
   * - ``tile_buffer``
     - bit 5 stuck at 1, ``u_hub.u_tile_buffer.u_ram_1``
     - 06
     - 0x14 = 02, others 00
     - pass
     - 82
   * - ``tile_buffer_coupling``
     - coupling, word 96 into word 32, ``u_hub.u_tile_buffer.u_ram_0``
     - 06
     - 0x14 = 01, others 00
     - pass
     - 90

Compilation took 39 s and the whole run 261 s. In every case the state
read running 43 times and left it 2,700 ``clk`` cycles after the start was
written, with ``frag_ready`` low for 2,565 cycles::

    bist_netlist_tb.dut.netlist.u_partition_2.netlist.entry[1].pair[1].u_regfile.u_macro: bit 5 stuck at 1
    bist: state 06 after 43 reads as running, 2700 clk cycles after the start
    bist: failures of partition 2: register 12 reads 08

The same five cases pass on the RTL (``--view rtl``) in 11 s. A copy of the
previous netlists with the partition's ``test_mode`` port removed from the
partition and from the top's four instances passes the ``good`` and
``regfile`` cases in 156 s.

The check fails on bad input. With ``--break expect`` every case expects no
failure, and the ``regfile`` and ``tile_buffer`` cases fail on the registers
that report their fault. A build folder without netlists ends in
``cannot run: no netlist`` with exit code 2.

Delays
------

The run has no delays. SDF was written at TT by OpenSTA's ``write_sdf`` from
each level's final netlist and SPEF in about 20 s a level (376,678 lines for
the top, 611,205 for the partition). Icarus could not use it:

* It annotated the ``INTERCONNECT`` entries at about 500 lines a minute, so
  the four partition instances and the top would take many hours before the
  first clock edge.
* Without them, it rejected the partition's file (``Invalid DELAYFILE
  format``, ``Too many errors``). OpenSTA writes 147,319 ``COND`` entries
  with ``~`` in their conditions, and port paths through escaped names
  (``u_hub\.u_gather``) are split at the escaped dots.
* Icarus ignores timing checks, so an annotated run would still not flag a
  setup or hold violation. The project's flop, clock-gate and macro models
  have no delay paths either.

A run with the partly annotated files (some of the top's path delays, the
partition's file rejected) forwarded ring bytes with bit 7 set and failed.
It was not analyzed further, because the annotation was incomplete.
Verilator reads no SDF. Timing is left to sign-off's static timing with the
extracted parasitics.

Not checked
-----------

Only one macro is faulty in each run, with the two fault kinds of the
models. A core or ring reset during the test is not part of this bench
(the top-level testbench covers it on RTL).

On the final netlists of runs r4 and t14
----------------------------------------

``make bist-sim`` ran on the final netlists of partition r4 and top t14,
the ones that sign-off runs s12 and s14 judged, in which the partition has
no ``test_mode`` port. Icarus Verilog without delays, as above:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - result
     - simulation (s)
   * - ``good``
     - none
     - pass
     - 90
   * - ``regfile``
     - bit 5 stuck at 1, ``u_partition_2``, ``entry[1].pair[1]``
     - pass
     - 88
   * - ``regfile_coupling``
     - coupling, word 96 into word 32, ``u_partition_1``, ``entry[2].pair[0]``
     - pass
     - 88
   * - ``tile_buffer``
     - bit 5 stuck at 1, ``u_hub.u_tile_buffer.u_ram_1``
     - pass
     - 82
   * - ``tile_buffer_coupling``
     - coupling, word 96 into word 32, ``u_hub.u_tile_buffer.u_ram_0``
     - pass
     - 78

Compilation took 31 s and the run 205 s with three simulations at a time.
The same five cases had passed on r4 with t10's netlist before t14 was
built (201 s). The delays stay out for the reasons above.
