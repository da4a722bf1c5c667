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

# Clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40

# Repair margins in ps
# Hold keeps 15 ps, since flat timing reads a block's hold 4 to 6 ps worse and
# the routed design another few picoseconds worse than placement estimates.
set setup_margin 10
set hold_margin 15

# Global routing capacity taken off each layer
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# Fillers
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

