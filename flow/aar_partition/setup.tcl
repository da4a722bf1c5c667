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
