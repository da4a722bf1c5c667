Runs
====

Every run below was made on a machine of this kind with four threads, and
detailed routing with eight (ten for the top's routing from run t9 on),
except t11 to t20, whose stages before routing ran with six, and r8 to r11,
whose clock stage ran with one. Runs r5 to r11 and t15 to t20 were made on a newer
machine of the same kind than the runs before them. Slack is the worst setup slack against the flow SDC at
SS, with 5% OCV and 30 ps of uncertainty, and hold is the worst at SS and FF.
Up to placement the clocks are ideal and the parasitics are placement
estimates, so hold says little there. Clock-tree runs use placement
parasitics with propagated clocks, and final runs use the parasitics that
OpenRCX extracts from the routed wires. Overflow is the global router's
total. DRC is the detailed router's count of violations at its end. Area is
the design area that OpenROAD reports, with macros and taps (at the top,
with the partitions).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - p1 first placement
     - partition
     - placement
     - -462.9
     - -54220
     - -1.2
     - 0
     - n/a
     - 5355
   * - p2 tolerance registered, no repair
     - partition
     - placement
     - -128.6
     - -32500
     - -1.3
     - 0
     - n/a
     - 5364
   * - p3 setup repair at placement
     - partition
     - placement
     - -37.3
     - -1303
     - -1.2
     - 0
     - n/a
     - 5383
   * - p4 ABC delay target 500 ps (scratch)
     - partition
     - placement
     - -62.0
     - -1228
     - -1.3
     - 0
     - n/a
     - 5382
   * - p5 queue head register
     - partition
     - placement
     - +16.5
     - 0
     - -1.3
     - 0
     - n/a
     - 5344
   * - p6 plain adder map
     - partition
     - placement
     - +16.2
     - 0
     - -1.2
     - 0
     - n/a
     - 5381
   * - t1 first top placement
     - top
     - placement
     - +22.6
     - 0
     - -0.8
     - 0
     - n/a
     - n/a
   * - t2 setup repair at placement
     - top
     - stopped in repair (RSZ-0025)
     - -3160.8
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - t3 SDC read again after stitching
     - top
     - placement
     - +42.9
     - 0
     - -0.7
     - 0
     - n/a
     - 49018 (blocks included)
   * - c1 first clock tree
     - partition
     - clock tree, hold repair stopped (record c1_c2)
     - -0.6
     - -0.6
     - -44.1
     - n/a
     - n/a
     - n/a
   * - c2 scan inputs buffered before hold repair
     - partition
     - clock tree
     - +1.7
     - 0
     - +4.7
     - n/a
     - n/a
     - 6019
   * - r1 routing and final views
     - partition
     - GDS, then sign-off runs s1 and s2
     - +1.3
     - 0
     - -0.9
     - 0
     - 0
     - 6040
   * - t4 partitions on the tree builder's macro tree
     - top
     - clock tree, hold repair stopped (RSZ-0060)
     - -235.3
     - -287040
     - n/a
     - n/a
     - n/a
     - n/a
   * - t5 partitions taken from the tree's root
     - top
     - clock tree
     - +5.1
     - 0
     - +7.3
     - n/a
     - n/a
     - 49623
   * - t6 routing and final views
     - top
     - GDS, then sign-off run s3
     - -23.9
     - -23.9
     - -24.4
     - 0
     - 0
     - 49636

   * - c3 SRAM clock buffers, early port registers, port buffers
     - partition
     - clock tree (record c3)
     - +2.1
     - 0
     - +7.8
     - n/a
     - n/a
     - 6067
   * - e1 hold buffers on the routed database of r1 (scratch)
     - partition
     - stopped in detailed routing (record e1_e2)
     - n/a
     - n/a
     - n/a
     - n/a
     - 638797 at 80% of the first pass
     - n/a
   * - e2 RVT swaps on the routed database of r1 (scratch)
     - partition
     - ECO, no new routing (record e1_e2)
     - +1.3
     - 0
     - +0.7
     - n/a
     - n/a
     - 6040
   * - t7 partition pins on the root net, early views
     - top
     - clock tree, hold repair stopped (RSZ-0060)
     - n/a
     - n/a
     - -154.1 before repair
     - n/a
     - n/a
     - n/a
   * - t8 partition pins on trunks, early views (scratch)
     - top
     - clock tree
     - +11.9
     - 0
     - -8.8
     - n/a
     - n/a
     - 49620
   * - r2 routing, ECO and final views of the c3 tree (clean checkout)
     - partition
     - GDS, then sign-off runs s4 and s5 (SIGNOFF PASS)
     - +4.8
     - 0
     - +11.2
     - 0
     - 0
     - 6086
   * - t9 top on routed partition views (clean checkout), sign-off s6 and s7 against mended views
     - top
     - GDS, SIGNOFF OPEN
     - -38.7
     - n/a
     - -71.1
     - 0
     - 0
     - n/a
   * - r3 outline 97.2 um, density 0.427, test controls, gate ECO; sign-off s8
     - partition
     - GDS, SIGNOFF PASS in s8 (record check written)
     - +5.6
     - 0
     - +2.4
     - 0
     - 0
     - 6061
   * - t10 top on r3's views, median-latency trunks, boundary margins, far-pin branches, gate ECO; sign-off s9 and s10
     - top
     - GDS, SIGNOFF OPEN
     - -17.4
     - 0
     - -10.9
     - 0
     - 0
     - 51023
   * - r4 r3's placement routed again by the current stages, views with derated check tables; sign-off s11 and s12 (record r4_t11), release runs s13, s15, s18 and s20
     - partition
     - GDS, SIGNOFF PASS in s11 and s12 (record check written in s12)
     - +19.1
     - 0
     - +2.4
     - 0
     - 0
     - 6114
   * - t11 top on r4's views, late branches fed higher, port registers balanced and repaired again at global route
     - top
     - global route, hold repair stopped (GRT-0232)
     - -44.9 before repair
     - n/a
     - -14.3 before repair
     - 0 before repair
     - n/a
     - n/a
   * - t12 as t11, 10% off M4 to M7 in global routing
     - top
     - detailed routing, 1,451 violations after eight iterations, then stopped
     - +5.7 at global route
     - 0
     - +13.8 at global route
     - 0
     - 1451
     - n/a
   * - t13 as t12, 20% off M4 to M7 again (record t13_t14)
     - top
     - global route, stopped in the hold repair (562 endpoints, t11's figures)
     - -44.9 before repair
     - n/a
     - -14.3 before repair
     - 0 before repair
     - n/a
     - n/a
   * - t14 placement density 0.413 from the free area's utilization, 20% off M4 to M7, no clock-pin moves at global route; sign-off s14, release runs s16, s17 and s19 (record t13_t14)
     - top
     - GDS, SIGNOFF PASS in s14 (record written)
     - +7.3
     - 0
     - +6.5
     - 0
     - 0
     - 50989
   * - j1 t14's placement (r4 views), clock stage with the HB hold cells and scan inputs isolated only where hold misses; release 1.0's routing stage (record r5_t15)
     - top
     - global route, stopped in the common repair's incremental route (GRT-0229)
     - -14.3 before repair
     - n/a
     - -12.9 before repair
     - 0
     - n/a
     - n/a
   * - j2 j1's clock tree, the top's own routing stage with four full global routes (scratch)
     - top
     - global route; detailed routing stopped by hand after the first iterations
     - +7.0 at the third global route
     - 0
     - +4.1 at the third global route
     - 0
     - n/a
     - n/a
   * - j3 j2 with the large clock buffers placed beside strap pairs before the repair (scratch)
     - top
     - first global route, stopped (port registers 36.8 ps late)
     - -29.9 before repair
     - n/a
     - -7.8 before repair
     - 0
     - n/a
     - n/a
   * - j4 j3 with the buffers placed after the repair's legalization (scratch)
     - top
     - global route
     - -9.8 at the last global route
     - n/a
     - +13.5 at the last global route
     - 0
     - n/a
     - n/a
   * - j5 j4 with grid g3 from the floorplan on, r4 views (scratch)
     - top
     - global route
     - +1.7 at the last global route
     - 0
     - +9.1 at the last global route
     - 0
     - n/a
     - n/a
   * - r5 clean build from an empty build folder in a clean clone; sign-off s22 (``--record``) and s26 (``--release``), both SIGNOFF PASS (record r5_t15)
     - partition
     - GDS
     - +13.7
     - 0
     - +1.8
     - 0
     - 0
     - 6114
   * - t15 clean build on r5's views, grid g3, the top's own routing stage; the routed ECO at the top's targets of commit ``dab14f9``; sign-off s25 (``--record``) and s28 (``--release``), both SIGNOFF PASS; s23 and s24 judged its earlier ECO settings (record r5_t15)
     - top
     - GDS
     - +20.1
     - 0
     - +4.4
     - 0
     - 0
     - 50870
   * - r6 clean build from an empty build folder in a clean clone at ``a791eb7`` with the routed ECO of ``e79eb19``; its clock stage's database differs from r5's; sign-off s29 (``--record``, in that clone only) SIGNOFF PASS; not used (record r6_r7_t16)
     - partition
     - GDS
     - +3.3
     - 0
     - +3.7
     - 0
     - 0
     - 6113
   * - r7 r5's routed database with the routed ECO of ``e79eb19`` (hold +6 ps at FF, setup +14 ps at SS); sign-off s30 (``--record``) and s32 (``--release``), both SIGNOFF PASS (record r6_r7_t16)
     - partition
     - GDS
     - +18.1
     - 0
     - +3.7
     - 0
     - 0
     - 6114
   * - t16 make's rebuild of the top on r7's views; every database up to the final one byte-identical to t15's, a new GDS; sign-off s31 (``--record``) and s33 (``--release``), both SIGNOFF PASS (record r6_r7_t16)
     - top
     - GDS
     - +20.1
     - 0
     - +4.4
     - 0
     - 0
     - 50870
   * - r8 clean build from an empty build folder in a clean clone at ``ec7132d`` (clock stage on one thread), twice side by side with byte-identical databases and views; views byte-identical to r7's; sign-off s34 (``--release``) SIGNOFF PASS (record r6_r7_t16)
     - partition
     - GDS
     - +18.1
     - 0
     - +3.7
     - 0
     - 0
     - 6114
   * - t17 clean build of the top on r8's views, in r8's build folder; every database byte-identical to t16's; sign-off s35 (``--release``) SIGNOFF PASS (record r6_r7_t16)
     - top
     - GDS
     - +20.1
     - 0
     - +4.4
     - 0
     - 0
     - 50870
   * - t18 the top on r8's views with the first spare placement and decap, in a scratch folder; sign-off failed ``grid`` and ``ir`` on the spares' unconnected supply pins (record r9_t19)
     - top
     - GDS
     - +20.6
     - 0
     - +3.1
     - 0
     - 0
     - 50950
   * - r9 the partition with the first spare placement, in the project's checkout; stopped in its clock stage on RSZ-3017 at a spare's scan input, then, after the fixes, stopped in detailed routing when r10 and r11 began (record r9_t19)
     - partition
     - clock tree
     - -3.9
     - -3.9
     - +11.5
     - n/a
     - n/a
     - 6148
   * - r10 release 1.2's partition, from an empty build folder in a clean clone at ``590ce46``, with spares and decap; sign-off s36 (``--record``) and s39 (``--release``) SIGNOFF PASS (record r9_t19)
     - partition
     - GDS
     - +16.6
     - 0
     - +4.0
     - 0
     - 0
     - 6179
   * - r11 r10's twin, side by side in a second clean clone; every database, netlist and view byte-identical to r10's, the GDS apart from its time stamps (record r9_t19)
     - partition
     - GDS
     - +16.6
     - 0
     - +4.0
     - 0
     - 0
     - 6179
   * - t19 release 1.2's top on r10's views in r10's clone at ``590ce46``; routed clean; an SS-only session read setup -37.8 ps on fragment inputs through hold cells, and hold at FF -8.2 ps on the stream's first stage (sign-off ``--only slack``); rebuilt from routing as t20 (record r9_t19)
     - top
     - GDS
     - -37.8
     - n/a
     - -8.2
     - 0
     - 0
     - n/a
   * - t20 make's rebuild of t19 from its routing stage at ``1bf03a0`` (stream hold margin, ECO sessions of one corner); sign-off s38 (``--record``) and s40 (``--release``) SIGNOFF PASS (record r9_t19)
     - top
     - GDS
     - +6.3
     - 0
     - +7.7
     - 0
     - 0
     - 51027
   * - a3 t20's routing stage again on a scratch copy, with the hold repair at global route keeping 40 ps of setup; an SS-only session read -45.2 ps on the stream's first stage; not kept (record r9_t19)
     - top
     - GDS (scratch)
     - -45.2
     - n/a
     - +8.6
     - 0
     - 0
     - n/a
   * - r12 release 1.2's tree rebuilt from its RTL at ``eab5285`` in a clean clone; its partition synthesis ordered two ``scan_out`` buffers the other way from r10, and the routing stage stopped with GRT-0116 after its repair (record r12_t21)
     - partition
     - route (stopped)
     - -35.4
     - n/a
     - n/a
     - congestion
     - n/a
     - n/a
   * - t21 release 1.2's top rebuilt clean at ``eab5285`` in one step on r10's views; every database, netlist and DEF byte-identical to t20 (record r12_t21)
     - top
     - GDS
     - +6.3
     - 0
     - +7.7
     - 0
     - 0
     - 51027
   * - e5 release 1.3's change on a scratch copy of t20, guides of untouched nets removed; stopped in detailed routing with DRT-1231 on an untouched SE pin (record e5_e8_t23)
     - top
     - metal ECO (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - e6 as e5 with every guide kept; the same DRT-1231 (record e5_e8_t23)
     - top
     - metal ECO (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - e7 as e6 with that pin's net rerouted, spare groups 35, 42, 39 and 29; 0 router markers, 58 nets rerouted; sign-off s41 (``--only``, 18 checks) passed (record e5_e8_t23)
     - top
     - metal ECO
     - +6.3
     - 0
     - +7.6
     - 0
     - 0
     - 51027
   * - t22 e7's change by ``make eco-metal-hussar_aar`` on ``make base``'s base, byte-identical to e7; sign-off s44 (``--record``) SIGNOFF PASS, setup at SS +6.26 ps and flat +6.2 ps, 0.22 fF of the change's wires on the clock root (record e5_e8_t23)
     - top
     - GDS
     - +6.3
     - 0
     - +7.6
     - 0
     - 0
     - 51027
   * - e8 the change with groups 34 and 45 for lanes 0 and 1, away from the clock root; 0 router markers, 54 nets rerouted; sign-off s46 (``--only``) setup at SS +6.311 ps, flat +6.3 ps (record e5_e8_t23)
     - top
     - metal ECO
     - +6.3
     - 0
     - +7.7
     - 0
     - 0
     - 51027
   * - t23 release 1.3's top: e8's change made by ``make`` on ``make base``'s base in a clean clone at ``fbfa6c1`` with an empty build folder, byte-identical to e8; sign-off s48 (``--record``) SIGNOFF PASS (record e5_e8_t23)
     - top
     - GDS
     - +6.3
     - 0
     - +7.7
     - 0
     - 0
     - 51027

   * - a4 release 1.4's partition on the flow without the capture-register delay, in the development tree; all its worst paths LVT, routed -31.3 ps at SS, so the clock stage now delays capture registers (record h1_port_hold)
     - partition
     - GDS
     - -31.3
     - n/a
     - +8.8
     - 0
     - 0
     - n/a
   * - r13 release 1.4's partition, built by ``make`` from the 1.3 RTL in a clean clone with an empty build folder at ``b3f47fa``; sign-off s53 (``--record``) SIGNOFF PASS (records y1_synthesis_order, g1_incremental_route, h1_port_hold)
     - partition
     - GDS
     - +17.8
     - 0
     - +10.2
     - 0
     - 0
     - 6195
   * - r14 r13's flow on the 1.4 netlist with the drivers of ``scan_out[2]`` and ``scan_out[3]`` exchanged, scratch clone, four routing threads, through the ECO (record g1_incremental_route)
     - partition
     - ECO
     - +16.7
     - n/a
     - +10.1
     - 0
     - 0
     - n/a
   * - r15 r13's flow on the 1.4 netlist with its instances shuffled, scratch clone, four routing threads, through the ECO; placement byte-identical to r13's (record g1_incremental_route)
     - partition
     - ECO
     - +16.7
     - n/a
     - +10.1
     - 0
     - 0
     - n/a
   * - t24 release 1.4's top on r13, built by ``make`` in r13's clone (routing stage without hold repair in its rounds, at ``98116db``); sign-off s55 (``--record``) SIGNOFF FAIL on hold at FF, -6.8 ps on one scan input (record h1_port_hold)
     - top
     - GDS
     - +20.0
     - 0
     - -6.8
     - 0
     - 0
     - n/a
   * - t25 t24 with the final stage's metal-only hold change on four scan inputs (``eco/hussar_aar/hold_scan_inputs.tcl``), at ``4d2040c``; sign-off s56 (``--record``) and s57 (``--release``) SIGNOFF PASS (record h1_port_hold)
     - top
     - GDS
     - +19.9
     - 0
     - +4.5
     - 0
     - 0
     - n/a
   * - r16 release 1.4's base built again in the following session: a clean clone of ``6ca17cc`` (stage inputs as ``2d54303``) with an empty build folder, ``make synth-probe`` (r10's order) and ``make final abstract``; every database byte-identical to r13's from ``4_cts_2.odb`` on (record r16_r17_base_repeat)
     - partition
     - GDS
     - +17.8
     - 0
     - +10.2
     - 0
     - 0
     - 6195
   * - r17 as r16 in a second clean clone, with a 300-character variable in make's environment, whose probe shows r12's order; its first clock-stage database differs from r13's in two cells' orientation, every later one is r13's (record r16_r17_base_repeat)
     - partition
     - GDS
     - +17.8
     - 0
     - +10.2
     - 0
     - 0
     - 6195
   * - t27 release 1.4's top built again on r16, in r16's clone (record r16_r17_base_repeat)
     - top
     - GDS
     - +19.9
     - 0
     - +4.5
     - 0
     - 0
     - n/a
   * - t28 release 1.4's top built again on r17, in r17's clone (record r16_r17_base_repeat)
     - top
     - GDS
     - +19.9
     - 0
     - +4.5
     - 0
     - 0
     - n/a
   * - a5 r13's placement with the SRAM clock buffers set back from their pins, HB hold cells offered and ``BUFx2`` capture-delay buffers, from the clock stage on a scratch copy; sign-off s59 (``--only``): utilization 53.99%, VDD drop 0.140% (record a5_a7_t26_t29_missed_targets)
     - partition
     - GDS
     - +10.4
     - 0
     - +10.3
     - 0
     - 0
     - 6133
   * - a6 a5 with ``BUFx4`` capture-delay buffers again; sign-off s61 (``--only``): utilization 54.04%, VDD drop 0.140% (record a5_a7_t26_t29_missed_targets)
     - partition
     - GDS
     - +10.3
     - 0
     - +7.3
     - 0
     - 0
     - 6137
   * - a7 a6 with the capture-register delay extended to clock gates whose enable ends a setup miss; sign-off s63 (``--only``): utilization 54.04%, VDD drop 0.148%, every target that it was judged on met (record a5_a7_t26_t29_missed_targets)
     - partition
     - GDS
     - +21.4
     - 0
     - +7.4
     - 0
     - 0
     - 6138
   * - t26 t24's routing stage with a hold cell on each short scan input and no final-stage spare change, from the routing stage on a scratch copy; sign-off s60 (``--only``): every spare free, hold at FF +1.4 ps on ``m_axis_tready`` (record a5_a7_t26_t29_missed_targets)
     - top
     - GDS
     - +17.4
     - 0
     - +1.4
     - 0
     - 0
     - n/a
   * - t29 t26 with the top ECO's setup target at SS at 15 ps, from the ECO stage; sign-off s62 (``--only``): as t26 (record a5_a7_t26_t29_missed_targets)
     - top
     - GDS
     - +17.4
     - 0
     - +1.4
     - 0
     - 0
     - n/a
   * - r18 release 1.4's partition built again from an empty folder on a new machine, at ``778112a``; ``make base-check`` all 25 files the same as release 1.4's; sign-off s64 SIGNOFF PASS (record k1_reset_clear_arcs)
     - partition
     - GDS
     - +17.8
     - 0
     - +10.2
     - 0
     - 0
     - 6195
   * - t30 release 1.4's top built again on r18, at ``778112a``: t25 byte for byte; the flat check of the reset paths through clear arcs read -37.3 and -18.7 ps at SS (record k1_reset_clear_arcs)
     - top
     - GDS
     - +19.9
     - 0
     - +4.5
     - 0
     - 0
     - n/a
   * - t31 t30's top from its floorplan with the reset bound of the SDC in ``func`` and ``shift`` only and the ECO session of the paths through clear arcs, at ``7828adc``: routed database t30's, seven cells swapped to LVT; sign-off s66 SIGNOFF PASS (record k1_reset_clear_arcs)
     - top
     - GDS
     - +19.9
     - 0
     - +4.5
     - 0
     - 0
     - n/a
   * - r19 release 1.4's partition built again by ``make signoff`` from an empty folder at ``3185edf``: its 16 base files the same as release 1.4's; sign-off s68 SIGNOFF PASS (record h2_recover_removal)
     - partition
     - GDS
     - +17.8
     - 0
     - +10.2
     - 0
     - 0
     - 6195
   * - t32 the top on r19 by the same ``make signoff``, with the top's port hold script of ``776d359``: t31 byte for byte; sign-off s69 SIGNOFF PASS (record h2_recover_removal)
     - top
     - GDS
     - +19.9
     - 0
     - +4.5
     - 0
     - 0
     - n/a
   * - r20 r19's placement with its clock stage run in another environment (a 1,000-character variable): 8 cells mirrored otherwise, routing-stage databases unlike r19's; stopped in detailed routing, figures of its global route's last port hold session (record h2_recover_removal)
     - partition
     - global route
     - -8.1
     - n/a
     - +86.6
     - n/a
     - n/a
     - n/a
   * - r21 the partition with neither stage calling ``optimize_mirroring``, at ``681a1bf``, from release 1.4's netlist; sign-off s70 SIGNOFF PASS, with setup at SS +10.1 ps on a clock gate's enable, under the partition's +14.0 ps target (record x1_environment_repeat)
     - partition
     - GDS
     - +10.1
     - 0
     - +9.2
     - 0
     - 0
     - 6196
   * - r22 r21's routed database through the ECO that also tries clock gates under the setup target as LVT, at ``883b37c``: one gate swapped; sign-off s71 (record x1_environment_repeat)
     - partition
     - GDS
     - +16.3
     - 0
     - +9.2
     - 0
     - 0
     - 6196
   * - t33 the top on r22, at ``883b37c``, with no final-stage change; sign-off s73 SIGNOFF FAIL on one slew pin (``rebuffer6218/A``, 0.361 ns against 0.32 ns), every other check passing (record x1_environment_repeat)
     - top
     - GDS
     - +13.9
     - 0
     - +5.5
     - 0
     - 0
     - n/a
   * - r23 r22 built again in a clean clone from an empty folder, with a 1,000-character variable in make's environment and the C library's thread cache off: all 35 stage files r22's byte for byte, SPEF and GDS r22's but for their time stamps (record x1_environment_repeat)
     - partition
     - GDS
     - +16.3
     - 0
     - +9.2
     - 0
     - 0
     - 6196
   * - t34 the top on r23 in the same clone and environment: all 28 stage files t33's byte for byte, SPEF and GDS t33's but for their time stamps; the clone's ``make signoff`` signed off r23 (s74) and was stopped in the top's sign-off (record x1_environment_repeat)
     - top
     - GDS
     - +13.9
     - 0
     - +5.5
     - 0
     - 0
     - n/a

Sign-off runs s70 to s73 of 2026-12-28 ran in the project's checkout with
``--record``: s70 on r21 (SIGNOFF PASS, setup at SS +10.1 ps), s71 on r22
(SIGNOFF PASS), s72 on r22 again, which ``make signoff-hussar_aar`` ran as
its prerequisite, and s73 on t33 (SIGNOFF FAIL on one slew pin). After s73
the pin's items were listed in ``signoff/pending``, and ``signoff run
--only electrical`` on t33 then gave SIGNOFF PARTIAL with the check OPEN.
In the clean clone, beside the locked limits, ``make signoff
SIGNOFF_FLAGS=--release`` ran s74 on r23 (SIGNOFF PASS, 29 checks passed)
and was stopped in the top's run, which is not numbered.

Sign-off runs s68 (partition r19, SIGNOFF PASS) and s69 (top t32,
SIGNOFF PASS) of 2026-12-27 are ``make signoff``'s own, from an empty build
folder at ``3185edf`` with the top's port hold script of ``776d359``
(record h2_recover_removal). Neither ran ``--record`` or ``--release``.

Sign-off runs s64 to s67 of 2026-12-27 ran on this session's builds (record
k1_reset_clear_arcs): s64 (partition r18 at ``778112a``, SIGNOFF PASS), s65
(top t30, stopped before its verdict when the top SDC changed under it),
s66 (top t31 at ``7828adc``, SIGNOFF PASS) and s67 (``--only exceptions``
on t31 in a scratch clone whose top SDC bound ``ring_rst_n`` to
``ring_out_valid``, as a trial of that bound). None ran ``--record`` or
``--release``.

Sign-off runs s59 to s63 of 2026-12-26 and 27 ran ``--only`` on trials:
s59 (a5), s61 (a6) and s63 (a7) with ``placement``, ``power``, ``ir``,
``slack`` and ``clocks``, and s60 (t26) and s62 (t29) with ``slack``,
``clocks`` and ``placement``, each with its own output folder, beside other
runs. Every item they ran passed; a5 and a6 then fell short of release
1.4's setup target at SS, t26 and t29 of its hold target at FF, and a7 met
the targets that it was judged on. They are not sign-off of any release.

Sign-off runs s53 to s58 of 2026-12-26 are release 1.4's, in the clean
clone whose build folder started empty at ``915d6a8``: s53 (``--record``,
partition r13, SIGNOFF PASS, at ``b3f47fa``), s54 (``--release``, r13,
SIGNOFF PASS, at ``57eed85``), s55 (``--record``, top t24, SIGNOFF FAIL on
hold at FF; it recorded no figures), s56 (``--record``, top t25, SIGNOFF
PASS), s57 (``--release``, top t25) and s58 (``--release``, partition r13)
at the release commit ``2d54303``. The metal-only trials' ``frozen`` check
ran on its own (e10). Excerpts: ``excerpts/aar_partition_signoff.txt``,
``excerpts/hussar_aar_signoff.txt`` and ``excerpts/release.txt``.

Sign-off runs s41 to s48 of 2026-12-26 are release 1.3's: s41 (``--only``
frozen, logic, layout, timing and deck checks on e7, all 18 passed), s42
(``--only rtl`` on release 1.2's top netlist against the 1.3 RTL, SIGNOFF
FAIL on the four ``in_coverage`` bit-5 registers, as it must), s43 (the
partition, r10's database with the new bench, SIGNOFF PASS), s44
(``--record``, top t22, SIGNOFF PASS), s45 (``--record``, partition,
SIGNOFF PASS), s46 (``--only frozen,equiv,slack,clocks`` on e8), and s47
and s48 (``--record``, partition and then top t23, SIGNOFF PASS) in the
release's clean clone at ``fbfa6c1``. At the release commit ``393709d`` in
the same clone s49 (``--release``, partition) passed. A make with ``-B``,
started there for the excerpts' measurements, then wrote the base again and
began the top's change again after deleting t23's database, so s50
(``--release``, top) was stopped and is void. With the top's SPEF and GDS
removed, make wrote t23 again at ``393709d``, byte-identical to the first
t23 and to e8; the partition's GDS and SPEF had been written again with new
time stamps only. s51 and s52 are
the release runs on that build (``--release``, partition and then top).
Excerpts: ``excerpts/aar_partition_signoff.txt``,
``excerpts/hussar_aar_signoff.txt`` and ``excerpts/release.txt``.

Sign-off runs s36 to s40 of 2026-12-26 are release 1.2's: s36
(``--record``, partition r10, SIGNOFF PASS, at ``590ce46``), s37 (the same
again, which ``make signoff-hussar_aar`` ran before the top; its top run on
t19 was stopped), s38 (``--record``, top t20, SIGNOFF PASS, at
``1bf03a0``), and s39 and s40 (``--release``, r10 and then t20) at the
release commit ``eab5285`` in r10's clone, beside the locked limits. A run
with ``--only slack`` on t19 is not numbered. Excerpts:
``excerpts/aar_partition_signoff.txt``, ``excerpts/hussar_aar_signoff.txt``
and ``excerpts/release.txt``.

Sign-off runs s34 and s35 of 2026-12-26 are release 1.1's release runs:
``--release`` on r8 and then on t17, at the release commit ``ced260a``, in a
clean clone whose build folder started empty, beside the locked limits, both
SIGNOFF PASS. Excerpt: ``excerpts/release.txt``.

Sign-off runs s29 to s33 of 2026-12-26 are release 1.1's second set:
s29 (``--record``, partition r6, SIGNOFF PASS, in r6's clone only), s30
and s31 (``--record``, r7 and t16, SIGNOFF PASS), and s32 and s33
(``--release``, r7 and t16, in turn) at the release commit ``3b8008e``,
beside the locked limits. Excerpts: ``excerpts/aar_partition_signoff.txt``,
``excerpts/hussar_aar_signoff.txt`` and ``excerpts/release.txt``.

Sign-off runs s22 to s28 of 2026-12-25 are release 1.1's first set, all in the
release clone: s22 (``--record``, partition, SIGNOFF PASS); s23
(``--record``, top, FAIL on setup at SS by 4.5 ps with the routed ECO's
former setup target of 0 ps); s24 (``--record``, top, SIGNOFF PASS at a
setup target of +10 ps); s25 (``--record``, top, SIGNOFF PASS with the kept
ECO targets); s26 (``--release``, partition, SIGNOFF PASS) and s28
(``--release``, top, SIGNOFF PASS) at the release commit ``36167b2``, beside
the locked limits. Run s27 (``--release``, top) ran alongside s26 and
failed two items, ``levels`` and ``record``: it read the partition's sign-off
folder while s26 had emptied it, so it found no run that judged the
partition's GDS and counted the top without the partitions' power (19.8 mW).
The top's run reads the partition's, so the two run in turn, as ``make
signoff`` orders them. A first partition run before
s22 stopped on a missing port-joined netlist, which make had not yet
written, and is not numbered. Their excerpts are those of commit
``36167b2``; s30 to s33 replaced them in ``excerpts/``.

Sign-off runs s13 to s20 of 2026-12-25 are release 1.0's closing and release runs:
s13 (``--release``, partition) and s14 (``--record``, top) in the project's
checkout; s15 and s16 (``make signoff``), s17 and s18 (``--release``) in a
clean clone at commit ``fde9006``; s19 and s20 (``--release``, top and
partition) in a second clean clone at ``fde9006`` where the lock check
could run. Their excerpts are in the repository's history, before release
1.1 replaced them.

Records of the runs that decided something are in ``records/``. Pictures of
the placed levels are in ``pictures/``, written by ``make pictures``.

Open items
----------

The open items of the latest runs are kept in the README's status and in
``signoff/pending``.
