# Partition clock tree settings

# Tree buffers and sink clusters
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40

# Port registers within this many ps of the clock's mean arrival at SS
set port_register_limit 30
