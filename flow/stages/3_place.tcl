# Placement stage

set start [clock seconds]
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/macros.tcl
source flow/lib/spares.tcl
set build build/$level
proc progress {text} {
  puts "3_place: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

# Floorplan and constraints
read_db $build/2_floorplan.odb
read_sdc $flow_sdc

# Routing layers for the congestion model
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25

# Swap in scan flops
progress "scan_replace"
scan_replace

# Place globally
# A level that sets place_density_margin spreads its cells over the whole free
# area at their own utilization plus that margin, rather than packing them at a
# fixed density and leaving the rest of the core bare.
if {[info exists place_density_margin]} {
  set utilization [free_area_utilization]
  set density [expr {min(0.90, $utilization + $place_density_margin)}]
  progress [format "standard cells fill %.1f%% of the free area, density %.3f" [expr {100 * $utilization}] $density]
} else {
  set density 0.60
}
progress "global_placement"
global_placement -timing_driven -routability_driven -density $density

# Stitch chains by location
progress "scan_stitch"
scan_stitch

# Read the constraints again, since some of them name paths that only the
# stitched chains create
read_sdc $flow_sdc

# Buffer every data port, so that no port meets logic or a long wire directly
progress "buffer_ports"
buffer_ports -inputs -outputs -buffer_cell BUFx4$cell_suffix

# Repair slew, capacitance and fanout
progress "repair_design"
estimate_parasitics -placement
repair_design

# Add the spare groups off the chains, once the port and repair buffers stand
progress "insert_spare_groups"
insert_spare_groups $spare_radius $spare_cells_per_group $spare_share $tie_low_cell

# Legalize
# No optimize_mirroring: its result follows the process's heap, so a build in
# another environment would write another layout.
progress "detailed_placement"
detailed_placement
check_placement -verbose

# Repair setup on the legal placement
# The margin leaves room for the clock tree and routing, which the
# placement parasitics do not see.
progress "repair_timing"
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -repair_tns 100
detailed_placement
check_placement -verbose

# Timing at the slow corner
progress "timing at SS with placement parasitics"
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1
report_worst_slack -min -digits 1
report_design_area

# Estimate congestion
progress "global route for congestion"
global_route -allow_congestion -verbose -congestion_report_file $build/3_place_congestion.rpt

write_db $build/3_place.odb
progress "wrote $build/3_place.odb"

# Picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/3_place.png
progress "wrote $build/3_place.png"
