.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

IR drop of hussar_aar at 1.25 times the workload power
======================================================

The static drop is solved by ``analyze_power_grid`` on the final database at 1.25 times the power of the workload that sign-off run s52 measured (147.98 mW, so 184.97 mW here). Every instance keeps its share: the sign-off run's ``power/instances.tsv``, each fakeram_256x128 with 7.00 mW and each aar_partition with 32.03 mW added as the sign-off configuration states, all times 1.25. The grid is fed as at sign-off, and M8 and M9 take 10 ohm per um of minimum width. Because the grid is linear, the drop must come out 1.25 times sign-off's, which the ratio column checks to within 1%. Drops are in % of 0.7 V and in mV.

===  ===================  ===========  ============  ======  =============================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  =============================
VDD  0.949                1.185        8.29          1.2482  264 bump points of 2 um on M9
VSS  0.797                0.994        6.96          1.2477  264 bump points of 2 um on M9
===  ===================  ===========  ============  ======  =============================

Both levels
-----------

A cell in a partition sees the top's drop at the partition's pins and the partition's own drop from its pins. The worst of each level, added, bounds the drop at 1.25 times the workload power.

===  =================  ==============  =======  =========  ======
net  aar_partition (%)  hussar_aar (%)  sum (%)  limit (%)  result
===  =================  ==============  =======  =========  ======
VDD  0.190              1.185           1.375    3.0        within
VSS  0.233              0.994           1.228    3.0        within
===  =================  ==============  =======  =========  ======

Worst instances
---------------

===  ==================================================  ===================  =================
net  instance                                            master               drop at 1.25 (mV)
===  ==================================================  ===================  =================
VDD  u_partition_3                                       aar_partition        8.2920
VDD  u_partition_0                                       aar_partition        8.1300
VDD  u_partition_1                                       aar_partition        7.6030
VDD  u_partition_2                                       aar_partition        7.5970
VDD  clkbuf_branch_0                                     BUFx12f_ASAP7_75t_L  6.1630
VDD  _12865_                                             OR4x1_ASAP7_75t_L    6.1300
VDD  clkbuf_branch_8                                     BUFx12f_ASAP7_75t_L  5.9630
VDD  _12915_                                             AND5x1_ASAP7_75t_R   5.9250
VDD  spare_g26_buf_1                                     BUFx2_ASAP7_75t_R    5.9210
VDD  _12914_                                             AND4x1_ASAP7_75t_L   5.7640
VSS  u_partition_0                                       aar_partition        6.9610
VSS  u_partition_3                                       aar_partition        6.8400
VSS  u_partition_1                                       aar_partition        6.3650
VSS  u_partition_2                                       aar_partition        6.3100
VSS  u_hub.u_tile_buffer.u_ram_0.u_macro                 fakeram_256x128      4.8620
VSS  u_hub.u_tile_buffer.u_ram_1.u_macro                 fakeram_256x128      4.6250
VSS  clkbuf_0_clk_regs                                   BUFx12f_ASAP7_75t_L  4.5090
VSS  u_hub.u_gather.g_queue[0].u_queue.entry[6][13]_reg  SDFHx1_ASAP7_75t_L   4.3120
VSS  delaybuf_34_clk                                     BUFx12f_ASAP7_75t_L  4.2900
VSS  clkbuf_1_1_0_clk_regs                               BUFx12f_ASAP7_75t_L  4.2750
===  ==================================================  ===================  =================

The drop maps show M1 on a 2 um grid at the same power.

.. image:: ir_drop_VDD.png
   :alt: VDD drop of hussar_aar at 1.25 times the workload power

.. image:: ir_drop_VSS.png
   :alt: VSS drop of hussar_aar at 1.25 times the workload power
