# Tile resolver top sign-off
include = ["signoff/hussar_aar.limits.toml", "signoff/hussar_aar_sources.toml", "signoff/hussar_aar.common.toml"]
design = "design.json"
patience = 4

# The final top can be pointed elsewhere, for example -D final=build/scratch/hussar_aar
[vars]
final = "build/hussar_aar"

[files]
synth = "build/hussar_aar/1_synth_ports.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

