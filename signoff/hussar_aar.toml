# Tile resolver top sign-off
include = ["signoff/hussar_aar.limits.toml", "signoff/hussar_aar_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hussar_aar/1_synth_ports.v"
odb = "build/hussar_aar/6_final.odb"
gds = "build/hussar_aar/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "aar_partition"
lef = "build/aar_partition/aar_partition.lef"
gds = "build/aar_partition/6_final.gds"
lib = { slow = "build/aar_partition/aar_partition_ss.lib", typical = "build/aar_partition/aar_partition_tt.lib", fast = "build/aar_partition/aar_partition_ff.lib" }

# Handshake budgets that the requirements leave open
[[timing.port]]
name = ["frag_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["func"]
input_ns = [0.0, 0.5]

# The functional ports keep their budgets in shift
[[timing.port]]
name = ["frag_valid", "frag_data*", "m_axis_tready"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["frag_ready", "m_axis_tvalid", "m_axis_tdata*", "m_axis_tlast"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Scan and test ports, driven and sampled at the 100 MHz shift clock
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# In func they carry no function and get the fragment port's budget
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/hussar_aar/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hussar_aar/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.commit_toggle", "u_ring.u_node.reload_toggle", "u_ring.u_node.test_request", "u_ring.u_core_port.test_acknowledge"]
reason = "toggles and level handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2"]
reason = "the core reset state, synchronized into ring_clk for the both-reset clear and the abort state"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.held_color", "u_ring.u_node.held_tolerance", "u_ring.u_core_port.test_result"]
reason = "held data, stable while its commit, reload or acknowledge toggle crosses"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous resets into their own reset synchronizers"
