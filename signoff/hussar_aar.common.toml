# Tile resolver top sign-off settings that the release and the metal-only trial share

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]
# The kit's view without its power, so that the SRAM counts the specification's estimate alone
lib = "build/macros/fakeregfile_128x64.lib"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]
# The kit's view without its power, so that the SRAM counts the specification's estimate alone
lib = "build/macros/fakeram_256x128.lib"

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

# The functional ports keep their budgets in capture
[[timing.port]]
name = ["frag_valid", "frag_data*", "m_axis_tready"]
modes = ["capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["frag_ready", "m_axis_tvalid", "m_axis_tdata*", "m_axis_tlast"]
modes = ["capture"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["capture"]
output_ns = [0.0, 4.0]

# Scan and test ports, driven and sampled at the 100 MHz test clocks
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.0]

# In capture the reset ports drive the synchronous resets and are timed like the scan inputs
[[timing.port]]
name = ["scan_in*", "rst_n", "ring_rst_n"]
modes = ["capture"]
input_ns = [0.0, 4.0]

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

[[mode]]
name = "capture"
sdc = ["constraints/hussar_aar/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"

# Crossings between clk and ring_clk
# Registers are named as in the final netlist, with the _reg suffix

# Toggles and the test handshake, each into a two-stage aar_sync_bit
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.commit_toggle_reg", "u_ring.u_node.reload_toggle_reg", "u_ring.u_node.test_request_reg"]
to = ["u_ring.u_core_port.u_commit_sync.stage1_reg", "u_ring.u_core_port.u_reload_sync.stage1_reg", "u_ring.u_core_port.u_request_sync.stage1_reg"]
reason = "The commit and reload toggles and the level BIST request enter the core through their own two-stage synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_port.test_acknowledge_reg"]
to = ["u_ring.u_node.u_acknowledge_sync.stage1_reg"]
reason = "The level BIST acknowledge enters the ring through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2_reg"]
to = ["u_ring.u_node.u_core_reset_sync.stage1_reg"]
reason = "The synchronized core reset is read by the ring as data, through a two-stage synchronizer, to cancel a BIST request and to clear the held configuration only when both domains are in reset."

# Held data behind the synchronized toggles
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.held_color[*]_reg", "u_ring.u_node.held_tolerance[*]_reg"]
to = ["u_ring.u_core_port.cfg_clear_color[*]_reg", "u_ring.u_core_port.cfg_tolerance[*]_reg"]
reason = "The held configuration changes only at the ring edge that flips the commit toggle, and the core copies it only on a change of the synchronized commit or reload toggle."

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_port.test_result[*]_reg"]
to = ["u_ring.u_node.failures[*]_reg"]
reason = "The BIST result is loaded at the core edge that raises the acknowledge, and the ring captures it only once the synchronized acknowledge is seen while its request is up."

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring_rst_n reaches only its own aar_reset_sync, which asserts asynchronously and releases on the second edge of ring_clk, and whose select feeds the ring node's reset register alone."

# The core reset's select passes the port on its B pin in every mode
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n reaches its aar_reset_sync and, through the B pin of the OA21 select, the core's synchronous resets. With test_mode at 0 the select is rst_n & stage2, and rst_n clears stage2 asynchronously, so a fall of rst_n only repeats the synchronizer's asynchronous assertion, and a rise is held off until stage2 rises on the second clk edge."

# In the test modes test_mode may select the reset ports past their synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "With test_mode high each reset port drives its synchronous resets through the OA21 select of its aar_reset_sync. The tester changes the reset ports only while scan_en is high, and the capture mode times them against their own clocks, hold included."

# Reserved fragment bits
[[allow]]
what = "unread_input"
names = [
  "frag_data[72]", "frag_data[73]", "frag_data[74]", "frag_data[75]", "frag_data[76]", "frag_data[77]", "frag_data[78]", "frag_data[79]",
  "frag_data[80]", "frag_data[81]", "frag_data[82]", "frag_data[83]", "frag_data[84]", "frag_data[85]", "frag_data[86]", "frag_data[87]",
  "frag_data[88]", "frag_data[89]", "frag_data[90]", "frag_data[91]", "frag_data[92]", "frag_data[93]", "frag_data[94]", "frag_data[95]",
  "frag_data[96]", "frag_data[97]", "frag_data[98]", "frag_data[99]", "frag_data[100]", "frag_data[101]", "frag_data[102]", "frag_data[103]",
  "frag_data[104]", "frag_data[105]", "frag_data[106]", "frag_data[107]", "frag_data[108]", "frag_data[109]", "frag_data[110]", "frag_data[111]",
  "frag_data[112]", "frag_data[113]", "frag_data[114]", "frag_data[115]", "frag_data[116]", "frag_data[117]", "frag_data[118]", "frag_data[119]",
  "frag_data[120]", "frag_data[121]", "frag_data[122]", "frag_data[123]", "frag_data[124]", "frag_data[125]", "frag_data[126]", "frag_data[127]",
  "frag_data[200]", "frag_data[201]", "frag_data[202]", "frag_data[203]", "frag_data[204]", "frag_data[205]", "frag_data[206]", "frag_data[207]",
  "frag_data[208]", "frag_data[209]", "frag_data[210]", "frag_data[211]", "frag_data[212]", "frag_data[213]", "frag_data[214]", "frag_data[215]",
  "frag_data[216]", "frag_data[217]", "frag_data[218]", "frag_data[219]", "frag_data[220]", "frag_data[221]", "frag_data[222]", "frag_data[223]",
  "frag_data[224]", "frag_data[225]", "frag_data[226]", "frag_data[227]", "frag_data[228]", "frag_data[229]", "frag_data[230]", "frag_data[231]",
  "frag_data[232]", "frag_data[233]", "frag_data[234]", "frag_data[235]", "frag_data[236]", "frag_data[237]", "frag_data[238]", "frag_data[239]",
  "frag_data[240]", "frag_data[241]", "frag_data[242]", "frag_data[243]", "frag_data[244]", "frag_data[245]", "frag_data[246]", "frag_data[247]",
  "frag_data[248]", "frag_data[249]", "frag_data[250]", "frag_data[251]", "frag_data[252]", "frag_data[253]", "frag_data[254]", "frag_data[255]",
  "frag_data[328]", "frag_data[329]", "frag_data[330]", "frag_data[331]", "frag_data[332]", "frag_data[333]", "frag_data[334]", "frag_data[335]",
  "frag_data[336]", "frag_data[337]", "frag_data[338]", "frag_data[339]", "frag_data[340]", "frag_data[341]", "frag_data[342]", "frag_data[343]",
  "frag_data[344]", "frag_data[345]", "frag_data[346]", "frag_data[347]", "frag_data[348]", "frag_data[349]", "frag_data[350]", "frag_data[351]",
  "frag_data[352]", "frag_data[353]", "frag_data[354]", "frag_data[355]", "frag_data[356]", "frag_data[357]", "frag_data[358]", "frag_data[359]",
  "frag_data[360]", "frag_data[361]", "frag_data[362]", "frag_data[363]", "frag_data[364]", "frag_data[365]", "frag_data[366]", "frag_data[367]",
  "frag_data[368]", "frag_data[369]", "frag_data[370]", "frag_data[371]", "frag_data[372]", "frag_data[373]", "frag_data[374]", "frag_data[375]",
  "frag_data[376]", "frag_data[377]", "frag_data[378]", "frag_data[379]", "frag_data[380]", "frag_data[381]", "frag_data[382]", "frag_data[383]",
  "frag_data[456]", "frag_data[457]", "frag_data[458]", "frag_data[459]", "frag_data[460]", "frag_data[461]", "frag_data[462]", "frag_data[463]",
  "frag_data[464]", "frag_data[465]", "frag_data[466]", "frag_data[467]", "frag_data[468]", "frag_data[469]", "frag_data[470]", "frag_data[471]",
  "frag_data[472]", "frag_data[473]", "frag_data[474]", "frag_data[475]", "frag_data[476]", "frag_data[477]", "frag_data[478]", "frag_data[479]",
  "frag_data[480]", "frag_data[481]", "frag_data[482]", "frag_data[483]", "frag_data[484]", "frag_data[485]", "frag_data[486]", "frag_data[487]",
  "frag_data[488]", "frag_data[489]", "frag_data[490]", "frag_data[491]", "frag_data[492]", "frag_data[493]", "frag_data[494]", "frag_data[495]",
  "frag_data[496]", "frag_data[497]", "frag_data[498]", "frag_data[499]", "frag_data[500]", "frag_data[501]", "frag_data[502]", "frag_data[503]",
  "frag_data[504]", "frag_data[505]", "frag_data[506]", "frag_data[507]", "frag_data[508]", "frag_data[509]", "frag_data[510]", "frag_data[511]"
]
reason = "Bits 127:72 of each fragment lane are reserved. The resolver ignores them and never stores them, so they have no load."
