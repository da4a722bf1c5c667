.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

IR drop of hussar_aar at 1.25 times the workload power
======================================================

The static drop is solved by ``analyze_power_grid`` on the final database at 1.25 times the power of the workload that sign-off run s40 measured (147.78 mW, so 184.72 mW here). Every instance keeps its share: the sign-off run's ``power/instances.tsv``, each fakeram_256x128 with 7.00 mW and each aar_partition with 31.98 mW added as the sign-off configuration states, all times 1.25. The grid is fed as at sign-off, and M8 and M9 take 10 ohm per um of minimum width. Because the grid is linear, the drop must come out 1.25 times sign-off's, which the ratio column checks to within 1%. Drops are in % of 0.7 V and in mV.

===  ===================  ===========  ============  ======  =============================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  =============================
VDD  0.948                1.183        8.28          1.2483  264 bump points of 2 um on M9
VSS  0.796                0.993        6.95          1.2477  264 bump points of 2 um on M9
===  ===================  ===========  ============  ======  =============================

Both levels
-----------

A cell in a partition sees the top's drop at the partition's pins and the partition's own drop from its pins. The worst of each level, added, bounds the drop at 1.25 times the workload power.

===  =================  ==============  =======  =========  ======
net  aar_partition (%)  hussar_aar (%)  sum (%)  limit (%)  result
===  =================  ==============  =======  =========  ======
VDD  0.190              1.183           1.373    3.0        within
VSS  0.233              0.993           1.226    3.0        within
===  =================  ==============  =======  =========  ======

Worst instances
---------------

===  ==================================================  ===================  =================
net  instance                                            master               drop at 1.25 (mV)
===  ==================================================  ===================  =================
VDD  u_partition_3                                       aar_partition        8.2800
VDD  u_partition_0                                       aar_partition        8.1180
VDD  u_partition_1                                       aar_partition        7.5920
VDD  u_partition_2                                       aar_partition        7.5860
VDD  clkbuf_branch_0                                     BUFx12f_ASAP7_75t_L  6.1610
VDD  _12865_                                             OR4x1_ASAP7_75t_L    6.1280
VDD  clkbuf_branch_8                                     BUFx12f_ASAP7_75t_L  5.9600
VDD  _12915_                                             AND5x1_ASAP7_75t_R   5.9220
VDD  spare_g26_buf_1                                     BUFx2_ASAP7_75t_R    5.9190
VDD  _12914_                                             AND4x1_ASAP7_75t_L   5.7610
VSS  u_partition_0                                       aar_partition        6.9510
VSS  u_partition_3                                       aar_partition        6.8300
VSS  u_partition_1                                       aar_partition        6.3560
VSS  u_partition_2                                       aar_partition        6.3010
VSS  u_hub.u_tile_buffer.u_ram_0.u_macro                 fakeram_256x128      4.8590
VSS  u_hub.u_tile_buffer.u_ram_1.u_macro                 fakeram_256x128      4.6230
VSS  clkbuf_0_clk_regs                                   BUFx12f_ASAP7_75t_L  4.5070
VSS  u_hub.u_gather.g_queue[0].u_queue.entry[6][13]_reg  SDFHx1_ASAP7_75t_L   4.3090
VSS  delaybuf_34_clk                                     BUFx12f_ASAP7_75t_L  4.2890
VSS  clkbuf_1_1_0_clk_regs                               BUFx12f_ASAP7_75t_L  4.2730
===  ==================================================  ===================  =================

The drop maps show M1 on a 2 um grid at the same power.

.. image:: ir_drop_VDD.png
   :alt: VDD drop of hussar_aar at 1.25 times the workload power

.. image:: ir_drop_VSS.png
   :alt: VSS drop of hussar_aar at 1.25 times the workload power
