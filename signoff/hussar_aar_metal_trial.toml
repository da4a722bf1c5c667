# Tile resolver top sign-off after a metal-only trial
# The base is the release's final top (make final-hussar_aar) and the changed
# database is written by
# make eco-trial-hussar_aar CHANGES=eco/hussar_aar/trial_inverter_pair.tcl
# Both can be pointed elsewhere with -D base=... -D eco=...
include = ["signoff/hussar_aar.limits.toml", "signoff/hussar_aar_sources.toml", "signoff/hussar_aar.common.toml"]
design = "design.json"
patience = 4

[vars]
base = "build/hussar_aar/6_final.odb"
eco = "build/hussar_aar/eco/trial_inverter_pair"

[files]
synth = "build/hussar_aar/1_synth_ports.v"
odb = "$eco/6_final.odb"

[frozen]
start = "$base"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "a metal-only change rewires spare cells and leaves every cell, the fill, the clock tree, the pins and the outline in place"
