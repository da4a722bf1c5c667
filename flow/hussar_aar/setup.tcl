# Top settings

set design hussar_aar

# Sources
set rtl_files [lsort [glob rtl/common/*.v rtl/top/*.v]]
set rtl_black_boxes {rtl/partition/aar_partition.v}
set test_enable_net test_enable

# Macros and hardened blocks
set macros {fakeram_256x128}
set blocks {aar_partition}

# Views written by the partition's abstract stage
set block_lef(aar_partition) build/aar_partition/aar_partition.lef
foreach view_corner {ss tt ff} {
  set block_lib(aar_partition,$view_corner) build/aar_partition/aar_partition_$view_corner.lib
  set block_latency(aar_partition,$view_corner) build/aar_partition/aar_partition_$view_corner.latency
}

# Cells
set vts {LVT RVT}

# Constraints
set flow_sdc constraints/hussar_aar/flow.sdc

# Placement density
# At the fixed density of 0.60, run t13's placement filled the hub's 10 um bins
# under the spine junction, north of the tile buffers, to 64 to 66%, and the
# clock stage's buffers and the scan inputs' hold buffers took them to 89 to
# 91%. The global route then saturated that junction. Standard cells fill
# 9.9% of the free area at the floorplan, so a margin of 0.30 places at a
# density of about 0.40 and leaves room for the later buffers.
set place_density_margin 0.30

# Routing
set min_route_layer M2
set max_route_layer M7

# Scan chains on scan_in[19:16] and scan_out[19:16]
set scan_chain_count 4
set scan_first_chain 16

# Spare groups
# Every logic cell lies within 14 um of a group's centre at placement, which
# leaves 6 um of the 20 um reach for the group's own spread and later moves.
# The spares come to 1.5% of the logic at placement, about 1% of the routed
# cells after the tree and repairs, and a group is added beside any group
# nearest to more than 1,000 logic cells, where the logic is densest.
set spare_radius 14.0
set spare_cells_per_group 1000
set spare_share 0.015

# Repair margins in ps
# Hold keeps 15 ps, since flat timing reads a block's hold 4 to 6 ps worse and
# the routed design another few picoseconds worse than placement estimates.
set setup_margin 10
set hold_margin 15

# Rounds of one clock buffer ahead of the capture registers of setup misses
# The top's misses end on port registers, which keep their clocks.
set capture_delay_rounds 0
set capture_delay_target 0

# Port hold cells of the FF session that leave less setup than this at SS, in
# ps, are shortened or taken back in a session at SS
set hold_cell_setup_floor 20
# Offer the kit's hold buffers to the port hold sessions
set offer_hold_buffers 1

# Inputs whose paths the routing stage lists with their hold cells
set fragment_inputs {frag_valid frag_data*}

# Global routing capacity taken off each layer
# Run t10 took 20% off M4 to M7 and routed in detail with no violation. Run
# t12 took 10% off them, after the hold repair's incremental route of run
# t11 had stopped on a local hot spot (GRT-0232), and its detailed routing
# still had 1,348 violations after nine iterations, most of them end-of-line
# keep-out and shorts on M2 to M4. Run t12's clock stage left 301 hold
# endpoints at global route against t11's 562, and its repair added 39 hold
# buffers, so the 20% of t10 is taken again.
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Decap and fillers, widest first
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

