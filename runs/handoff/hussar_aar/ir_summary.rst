.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

IR drop of hussar_aar at 1.25 times the workload power
======================================================

The static drop is solved by ``analyze_power_grid`` on the final database at 1.25 times the power of the workload that sign-off run s73 measured (148.39 mW, so 185.49 mW here). Every instance keeps its share: the sign-off run's ``power/instances.tsv``, each fakeram_256x128 with 7.00 mW and each aar_partition with 32.15 mW added as the sign-off configuration states, all times 1.25. The grid is fed as at sign-off, and M8 and M9 take 10 ohm per um of minimum width. Because the grid is linear, the drop must come out 1.25 times sign-off's, which the ratio column checks to within 1%. Drops are in % of 0.7 V and in mV.

===  ===================  ===========  ============  ======  =============================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  =============================
VDD  0.952                1.189        8.32          1.2484  264 bump points of 2 um on M9
VSS  0.800                0.998        6.99          1.2478  264 bump points of 2 um on M9
===  ===================  ===========  ============  ======  =============================

Both levels
-----------

A cell in a partition sees the top's drop at the partition's pins and the partition's own drop from its pins. The worst of each level, added, bounds the drop at 1.25 times the workload power.

===  =================  ==============  =======  =========  ======
net  aar_partition (%)  hussar_aar (%)  sum (%)  limit (%)  result
===  =================  ==============  =======  =========  ======
VDD  0.259              1.189           1.448    3.0        within
VSS  0.233              0.998           1.231    3.0        within
===  =================  ==============  =======  =========  ======

Worst instances
---------------

===  ===================================  ===================  =================
net  instance                             master               drop at 1.25 (mV)
===  ===================================  ===================  =================
VDD  u_partition_3                        aar_partition        8.3220
VDD  u_partition_0                        aar_partition        8.1590
VDD  u_partition_1                        aar_partition        7.6350
VDD  u_partition_2                        aar_partition        7.6240
VDD  clkbuf_branch_0                      BUFx12f_ASAP7_75t_L  6.1550
VDD  clkbuf_branch_5                      BUFx12f_ASAP7_75t_L  5.8780
VDD  spare_g27_buf_1                      BUFx2_ASAP7_75t_R    5.8780
VDD  _09217_                              OR4x1_ASAP7_75t_L    5.8380
VDD  clkbuf_1_0_1_clk_regs                BUFx12f_ASAP7_75t_L  5.6270
VDD  clkbuf_branch_6                      BUFx12f_ASAP7_75t_L  5.6010
VSS  u_partition_0                        aar_partition        6.9850
VSS  u_partition_3                        aar_partition        6.8650
VSS  u_partition_1                        aar_partition        6.3860
VSS  u_partition_2                        aar_partition        6.3320
VSS  u_hub.u_tile_buffer.u_ram_0.u_macro  fakeram_256x128      4.8600
VSS  u_hub.u_tile_buffer.u_ram_1.u_macro  fakeram_256x128      4.6140
VSS  delaybuf_32_clk                      BUFx12f_ASAP7_75t_L  4.4720
VSS  hold5764                             HB4xp67_ASAP7_75t_R  4.4470
VSS  place2797                            BUFx2_ASAP7_75t_R    4.3830
VSS  spare_g42_nor2_2                     NOR2x1_ASAP7_75t_R   4.3830
===  ===================================  ===================  =================

The drop maps show M1 on a 2 um grid at the same power.

.. image:: ir_drop_VDD.png
   :alt: VDD drop of hussar_aar at 1.25 times the workload power

.. image:: ir_drop_VSS.png
   :alt: VSS drop of hussar_aar at 1.25 times the workload power
