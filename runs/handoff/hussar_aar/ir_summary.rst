.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

IR drop of hussar_aar at 1.25 times the workload power
======================================================

The static drop is solved by ``analyze_power_grid`` on the final database at 1.25 times the power of the workload that sign-off run s16 measured (148.07 mW, so 185.09 mW here). Every instance keeps its share: the sign-off run's ``power/instances.tsv``, each fakeram_256x128 with 7.00 mW and each aar_partition with 31.98 mW added as the sign-off configuration states, all times 1.25. The grid is fed as at sign-off, and M8 and M9 take 10 ohm per um of minimum width. Because the grid is linear, the drop must come out 1.25 times sign-off's, which the ratio column checks to within 1%. Drops are in % of 0.7 V and in mV.

===  ===================  ===========  ============  ======  ============================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  ============================
VDD  1.225                1.530        10.71         1.2487  87 bump points of 2 um on M9
VSS  0.944                1.179        8.25          1.2490  90 bump points of 2 um on M9
===  ===================  ===========  ============  ======  ============================

Both levels
-----------

A cell in a partition sees the top's drop at the partition's pins and the partition's own drop from its pins. The worst of each level, added, bounds the drop at 1.25 times the workload power.

===  =================  ==============  =======  =========  ======
net  aar_partition (%)  hussar_aar (%)  sum (%)  limit (%)  result
===  =================  ==============  =======  =========  ======
VDD  0.188              1.530           1.717    3.0        within
VSS  0.233              1.179           1.412    3.0        within
===  =================  ==============  =======  =========  ======

Worst instances
---------------

===  =====================  ===================  =================
net  instance               master               drop at 1.25 (mV)
===  =====================  ===================  =================
VDD  clkbuf_branch_0        BUFx12f_ASAP7_75t_L  10.7070
VDD  clkbuf_branch_4        BUFx12f_ASAP7_75t_L  10.7070
VDD  _12918_                AND4x1_ASAP7_75t_L   9.4300
VDD  u_partition_0          aar_partition        9.1310
VDD  clkbuf_branch_8        BUFx12f_ASAP7_75t_L  8.7520
VDD  wire4190               BUFx3_ASAP7_75t_L    8.7250
VDD  u_partition_3          aar_partition        8.7220
VDD  _10813_                AND2x2_ASAP7_75t_R   8.6170
VDD  _10808_                AND2x2_ASAP7_75t_R   8.6170
VDD  u_partition_2          aar_partition        8.3840
VSS  clkbuf_branch_8        BUFx12f_ASAP7_75t_L  8.2510
VSS  clkbuf_branch_3        BUFx12f_ASAP7_75t_L  8.2510
VSS  delaybuf_30_clk        BUFx12f_ASAP7_75t_L  8.1660
VSS  delaybuf_27_clk        BUFx12f_ASAP7_75t_L  8.1660
VSS  u_partition_0          aar_partition        8.0900
VSS  u_partition_3          aar_partition        8.0550
VSS  u_partition_1          aar_partition        7.7250
VSS  u_partition_2          aar_partition        7.6370
VSS  clkbuf_branch_0        BUFx12f_ASAP7_75t_L  7.3670
VSS  clkbuf_1_0_1_clk_regs  BUFx12f_ASAP7_75t_L  7.3670
===  =====================  ===================  =================

The drop maps show M1 on a 2 um grid at the same power.

.. image:: ir_drop_VDD.png
   :alt: VDD drop of hussar_aar at 1.25 times the workload power

.. image:: ir_drop_VSS.png
   :alt: VSS drop of hussar_aar at 1.25 times the workload power
