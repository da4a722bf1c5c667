.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

IR drop of aar_partition at 1.25 times the workload power
=========================================================

The static drop is solved by ``analyze_power_grid`` on the final database at 1.25 times the power of the workload that sign-off run s72 measured (32.15 mW, so 40.19 mW here). Every instance keeps its share: the sign-off run's ``power/instances.tsv``, each fakeregfile_128x64 with 3.00 mW added as the sign-off configuration states, all times 1.25. The grid is fed as at sign-off, and M8 and M9 take 10 ohm per um of minimum width. Because the grid is linear, the drop must come out 1.25 times sign-off's, which the ratio column checks to within 1%. Drops are in % of 0.7 V and in mV.

===  ===================  ===========  ============  ======  ===================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  ===================
VDD  0.207                0.259        1.81          1.2495  22 pin shapes on M7
VSS  0.186                0.233        1.63          1.2500  22 pin shapes on M7
===  ===================  ===========  ============  ======  ===================

Worst instances
---------------

===  =====================  ===================  =================
net  instance               master               drop at 1.25 (mV)
===  =====================  ===================  =================
VDD  clkbuf_macro_15        BUFx8_ASAP7_75t_L    1.8130
VDD  clkbuf_macro_14        BUFx8_ASAP7_75t_L    1.8130
VDD  clkbuf_2_1_0_clk_regs  BUFx12f_ASAP7_75t_L  1.2260
VDD  clkbuf_2_0_0_clk_regs  BUFx12f_ASAP7_75t_L  1.2260
VDD  clkbuf_macro_10        BUFx8_ASAP7_75t_L    1.2240
VDD  _31047_                OAI21x1_ASAP7_75t_R  1.2240
VDD  hold10165              BUFx2_ASAP7_75t_R    1.0550
VDD  clkbuf_macro_8         BUFx8_ASAP7_75t_L    1.0550
VDD  hold8917               BUFx2_ASAP7_75t_R    1.0520
VDD  _30956_                OA21x2_ASAP7_75t_R   1.0520
VSS  clkbuf_macro_9         BUFx8_ASAP7_75t_L    1.6300
VSS  clkbuf_macro_8         BUFx8_ASAP7_75t_L    1.6300
VSS  clkbuf_macro_13        BUFx8_ASAP7_75t_L    1.6100
VSS  delaybuf_53_clk        BUFx12f_ASAP7_75t_L  1.6100
VSS  clkbuf_macro_3         BUFx8_ASAP7_75t_L    1.6060
VSS  clkbuf_macro_2         BUFx8_ASAP7_75t_L    1.6060
VSS  clkbuf_macro_7         BUFx8_ASAP7_75t_L    1.4730
VSS  clkbuf_macro_6         BUFx8_ASAP7_75t_L    1.4730
VSS  clkbuf_macro_5         BUFx8_ASAP7_75t_L    1.3590
VSS  clkbuf_macro_4         BUFx8_ASAP7_75t_L    1.3590
===  =====================  ===================  =================

The drop maps show M1 on a 2 um grid at the same power.

.. image:: ir_drop_VDD.png
   :alt: VDD drop of aar_partition at 1.25 times the workload power

.. image:: ir_drop_VSS.png
   :alt: VSS drop of aar_partition at 1.25 times the workload power
