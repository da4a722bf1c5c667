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
foreach corner {ss tt ff} {
  set block_lib(aar_partition,$corner) build/aar_partition/aar_partition_$corner.lib
}

# Cells
set vts {LVT RVT}

# Constraints
set flow_sdc constraints/hussar_aar/flow.sdc

# Routing
set min_route_layer M2
set max_route_layer M7

# Scan chains on scan_in[19:16] and scan_out[19:16]
set scan_chain_count 4
set scan_first_chain 16
