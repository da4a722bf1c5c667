Partition c3: SRAM clock buffers and early port registers
=========================================================

The sign-off run s2 of the routed partition failed two clock items::

    fail slew/func/TT: 143.58 ps (at most 60), u_resolve_unit.clear_pixel[5]_reg/CLK; 159 of 3608 pins over
    fail port_skew/func/SS/clk: 0.068478 ns (at most 0.05), u_bist.fail[4]_reg/CLK at 0.3151, mean 0.3836; 8 of 164 port registers over

The slow edge is not behind a clock gate. ``clear_pixel[5]_reg`` sits on the
leaf ``clknet_leaf_41_clk_regs``, a ``BUFx8`` driving 67 to 70 fF::

    Pin capacitance: 57.563-59.830
    Wire capacitance: 9.747-9.747
     entry[3].pair[1].u_regfile.u_macro/rclk input (fakeregfile_128x64) 25.000

The flow hung each SRAM clock pin on the nearest register leaf after the tree
was built, and an SRAM clock pin loads 25 fF, as much as the leaf's 20 flops
together. The leaf's output slew was 82 ps and the far flop saw 144 ps. In
run c3 each SRAM clock pin gets a ``BUFx8`` of its own beside it, driven from
the net that drives the nearest leaf, so the SRAM is still clocked at the
registers' depth.

The early port registers are the memory-test failure flags. They are two
clock gates deep, and the tree builder delays the other branches to the
gates' insertion delay but not those flags, which arrived 68 ps before the
registers' mean at SS. Port budgets count from the mean, so the flags' output
paths lost that much. In c3 a ``BUFx4`` goes ahead of every port register
that is more than 30 ps early at SS, one leaf net at a time, until none is::

    clock: 163 port registers
    clock: round 1 delayed 8 port registers by one BUFx4_ASAP7_75t_L
    clock: round 2 delayed 1 port registers by one BUFx4_ASAP7_75t_L
    clock: every port register within 30 ps of its clock's mean at ss after 2 rounds

Run c3 also buffers every data port at placement and repairs hold with a
15 ps margin, up from 10. After the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold (ps)
   * - c2
     - +1.7
     - +4.7
   * - c3
     - +2.1
     - +7.8

Whether the routed partition now meets the slew and skew limits is judged by
its sign-off run, in ``runs/README.rst``.
