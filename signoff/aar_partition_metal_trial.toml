# Resolve partition sign-off after the inverter pair trial
# The settings repeat signoff/aar_partition.toml, since an included file's
# [files] can't be overridden. The base is made by make final-aar_partition and
# the changed database by
# make eco-trial-aar_partition CHANGES=eco/aar_partition/trial_inverter_pair.tcl
# Both can be pointed elsewhere with -D base=... -D eco=...
include = "signoff/aar_partition.limits.toml"
design = "designs/aar_partition.json"

[vars]
base = "build/aar_partition/6_final.odb"
eco = "build/aar_partition/eco/trial_inverter_pair"

[files]
synth = "build/aar_partition/1_synth_ports.v"
odb = "$eco/6_final.odb"

[frozen]
start = "$base"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change rewires spare cells and leaves every cell, the fill and the outline in place"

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

# Port budgets, from the top's spine: the hub's register and wire take 600 ps
[[timing.port]]
name = "*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/aar_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aar_partition/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/aar_partition/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[power]
workload = "test=workload"

# The partition's own port sequence, which the hub hides from the top-level bench
[[extra_bench]]
top = "aar_partition_sequence_tb"
files = ["tb/aar_model_pkg.sv", "tb/unit/aar_partition_sequence_tb.sv"]
plusargs = [
  "+test=bist +seed=1",
  "+test=bist +seed=2",
  "+test=resets +seed=3",
  "+test=bist +seed=4 +macro_fault=entry[2].pair[1]",
  "+test=bist +seed=5 +macro_fault=entry[1].pair[0] +macro_fault_kind=coupling"
]
