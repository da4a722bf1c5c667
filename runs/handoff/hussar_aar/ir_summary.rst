.. Written by scripts/handoff.py (make handoff) from the build and its sign-off runs. Do not edit.

IR drop of hussar_aar at 1.25 times the workload power
======================================================

The static drop is solved by ``analyze_power_grid`` on the final database at 1.25 times the power of the workload that sign-off run s66 measured (148.36 mW, so 185.45 mW here). Every instance keeps its share: the sign-off run's ``power/instances.tsv``, each fakeram_256x128 with 7.00 mW and each aar_partition with 32.16 mW added as the sign-off configuration states, all times 1.25. The grid is fed as at sign-off, and M8 and M9 take 10 ohm per um of minimum width. Because the grid is linear, the drop must come out 1.25 times sign-off's, which the ratio column checks to within 1%. Drops are in % of 0.7 V and in mV.

===  ===================  ===========  ============  ======  =============================
net  sign-off at 1.0 (%)  at 1.25 (%)  at 1.25 (mV)  ratio   fed over
===  ===================  ===========  ============  ======  =============================
VDD  0.952                1.189        8.32          1.2482  264 bump points of 2 um on M9
VSS  0.800                0.998        6.99          1.2479  264 bump points of 2 um on M9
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

===  =================================================  ===================  =================
net  instance                                           master               drop at 1.25 (mV)
===  =================================================  ===================  =================
VDD  u_partition_3                                      aar_partition        8.3220
VDD  u_partition_0                                      aar_partition        8.1610
VDD  u_partition_1                                      aar_partition        7.6360
VDD  u_partition_2                                      aar_partition        7.6240
VDD  clkbuf_branch_1                                    BUFx12f_ASAP7_75t_L  6.0710
VDD  clkbuf_branch_0                                    BUFx12f_ASAP7_75t_L  6.0440
VDD  spare_g27_nor2_1                                   NOR2x1_ASAP7_75t_R   6.0250
VDD  _12123_                                            AND2x2_ASAP7_75t_R   5.8310
VDD  clkbuf_branch_2                                    BUFx12f_ASAP7_75t_L  5.7030
VDD  spare_g27_oai21_1                                  OAI21x1_ASAP7_75t_R  5.6750
VSS  u_partition_0                                      aar_partition        6.9870
VSS  u_partition_3                                      aar_partition        6.8650
VSS  u_partition_1                                      aar_partition        6.3870
VSS  u_partition_2                                      aar_partition        6.3320
VSS  u_hub.u_tile_buffer.u_ram_0.u_macro                fakeram_256x128      4.8650
VSS  u_hub.u_tile_buffer.u_ram_1.u_macro                fakeram_256x128      4.6170
VSS  clkbuf_1_1_0_clk                                   BUFx12f_ASAP7_75t_L  4.6060
VSS  u_hub.u_gather.g_queue[2].u_queue.entry[7][3]_reg  SDFHx1_ASAP7_75t_L   4.6060
VSS  load_slew3861                                      BUFx4f_ASAP7_75t_R   4.5860
VSS  spare_g43_tie                                      TIELOx1_ASAP7_75t_L  4.5860
===  =================================================  ===================  =================

The drop maps show M1 on a 2 um grid at the same power.

.. image:: ir_drop_VDD.png
   :alt: VDD drop of hussar_aar at 1.25 times the workload power

.. image:: ir_drop_VSS.png
   :alt: VSS drop of hussar_aar at 1.25 times the workload power
