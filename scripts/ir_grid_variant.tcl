# Power grid variant of a routed database, for IR experiments
#
# Reads the level's routed database ODB, removes its power grid, builds the
# grid again from the script PDN (a variant of flow/<level>/pdn.tcl) and
# writes the result to OUTPUT. Signal wires stay as they are, so the result
# is fit for the drop analysis of scripts/maps.tcl and for nothing else:
# new straps may overlap signal wires.
#
#   LEVEL=hussar_aar ODB=build/hussar_aar/6_final.odb PDN=variant.tcl \
#     OUTPUT=variant.odb openroad -exit -no_init scripts/ir_grid_variant.tcl

foreach name {LEVEL ODB PDN OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_grid_variant: $name is not set"
  }
}
foreach name {ODB PDN} {
  if {![file readable $::env($name)]} {
    error "ir_grid_variant: cannot read $::env($name)"
  }
}
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
source flow/lib/macros.tcl
read_corner_views tt
read_db $::env(ODB)
pdngen -ripup
source $::env(PDN)
write_db $::env(OUTPUT)
puts "ir_grid_variant: wrote $::env(OUTPUT) with the grid of $::env(PDN)"
