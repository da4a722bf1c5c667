# Partition settings

set design aar_partition

# Sources
set rtl_files [lsort [glob rtl/common/*.v rtl/partition/*.v]]
set rtl_black_boxes {}
set test_enable_net test_enable

# Macros and hardened blocks
set macros {fakeregfile_128x64}
set blocks {}

# Cells
set vts {LVT RVT}

# Constraints
set flow_sdc constraints/aar_partition/flow.sdc

# Routing
set min_route_layer M2
set max_route_layer M6

# Scan chains on scan_in[3:0] and scan_out[3:0]
set scan_chain_count 4
set scan_first_chain 0

# Placement density: the standard cells' share of the free core area at global
# placement, plus this margin for the buffers that the tree, the repairs and
# the port and SRAM clock buffers add after it
set place_density_margin 0.10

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

# Rounds of one clock buffer ahead of the capture registers of paths with
# less setup than the target, in ps
# The routed partition read within a few picoseconds of this stage's
# placement estimate on runs r10 and a4, and its worst paths are all LVT, so
# the ECO cannot speed them.
set capture_delay_rounds 3
set capture_delay_target 20

# Port hold cells of the FF session that leave less setup than this at SS, in
# ps, are shortened or taken back in a session at SS
set hold_cell_setup_floor 20
# Keep the kit's hold buffers out of the port hold sessions, as out of the stages
set offer_hold_buffers 0

# Inputs whose paths the routing stage lists with their hold cells
set fragment_inputs {in_valid in_tile_end in_pixel* in_depth* in_coverage* in_color*}

# Global routing capacity taken off each layer
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# Decap and fillers, widest first
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

