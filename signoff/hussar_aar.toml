# Tile resolver top sign-off
include = "signoff/hussar_aar.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hussar_aar/1_synth.v"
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
