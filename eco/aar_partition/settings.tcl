# Partition metal-only ECO settings

# Spare cells and their tie nets
# Other cells may only have an input moved from one net to another.
set eco_metal_spares {spare_*}
set eco_metal_tie_nets spare_*_tie_low

# Last iteration of detailed routing
set eco_metal_end_iteration 4

# Setup and hold slack that the changed paths keep at global route, in ps
set eco_metal_setup_margin 20.0
set eco_metal_hold_margin 10.0
