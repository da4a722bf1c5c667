.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

IR drop of aar_partition at 1.25 times the workload power
=========================================================

The static drop is solved by ``analyze_power_grid`` on the final database at 1.25 times the power of the workload that sign-off run s51 measured (32.03 mW, so 40.04 mW here). Every instance keeps its share: the sign-off run's ``power/instances.tsv``, each fakeregfile_128x64 with 3.00 mW added as the sign-off configuration states, all times 1.25. The grid is fed as at sign-off, and M8 and M9 take 10 ohm per um of minimum width. Because the grid is linear, the drop must come out 1.25 times sign-off's, which the ratio column checks to within 1%. Drops are in % of 0.7 V and in mV.

===  ===================  ===========  ============  ======  ===================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  ===================
VDD  0.152                0.190        1.33          1.2495  22 pin shapes on M7
VSS  0.187                0.233        1.63          1.2502  22 pin shapes on M7
===  ===================  ===========  ============  ======  ===================

Worst instances
---------------

===  =====================  ===================  =================
net  instance               master               drop at 1.25 (mV)
===  =====================  ===================  =================
VDD  clkbuf_macro_11        BUFx8_ASAP7_75t_L    1.3320
VDD  place2342              BUFx5_ASAP7_75t_R    1.3320
VDD  clkbuf_macro_10        BUFx8_ASAP7_75t_L    1.3110
VDD  hold8974               BUFx2_ASAP7_75t_R    1.1330
VDD  clkbuf_2_1_0_clk_regs  BUFx12f_ASAP7_75t_L  1.1080
VDD  clkbuf_2_0_0_clk_regs  BUFx12f_ASAP7_75t_L  1.1080
VDD  clkbuf_macro_8         BUFx8_ASAP7_75t_L    1.0530
VDD  clkbuf_macro_14        BUFx8_ASAP7_75t_L    1.0390
VDD  clkbuf_macro_9         BUFx8_ASAP7_75t_L    1.0340
VDD  clkbuf_macro_15        BUFx8_ASAP7_75t_L    1.0060
VSS  clkbuf_macro_9         BUFx8_ASAP7_75t_L    1.6340
VSS  clkbuf_macro_8         BUFx8_ASAP7_75t_L    1.6340
VSS  clkbuf_macro_13        BUFx8_ASAP7_75t_L    1.5630
VSS  delaybuf_2_clk         BUFx12f_ASAP7_75t_L  1.5630
VSS  clkbuf_macro_5         BUFx8_ASAP7_75t_L    1.3200
VSS  clkbuf_macro_4         BUFx8_ASAP7_75t_L    1.3200
VSS  clkbuf_macro_12        BUFx8_ASAP7_75t_L    1.2230
VSS  clkbuf_macro_1         BUFx8_ASAP7_75t_L    1.1880
VSS  clkbuf_macro_0         BUFx8_ASAP7_75t_L    1.1880
VSS  _28750_                AO21x1_ASAP7_75t_R   1.1200
===  =====================  ===================  =================

The drop maps show M1 on a 2 um grid at the same power.

.. image:: ir_drop_VDD.png
   :alt: VDD drop of aar_partition at 1.25 times the workload power

.. image:: ir_drop_VSS.png
   :alt: VSS drop of aar_partition at 1.25 times the workload power
