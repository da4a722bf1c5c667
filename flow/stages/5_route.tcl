# Routing stage

set start [clock seconds]
source flow/lib/setup.tcl
source flow/lib/hold.tcl
set build build/$level
set phase $::env(PHASE)
proc progress {text} {
  puts "5_route $::phase: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

# Global phase: route globally and repair, leaving port hold to the sessions of one corner
if {$phase eq "global"} {
  read_db $build/4_cts.odb
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  progress "global_route"
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/5_route_congestion.rpt

  # Repair with global-route parasitics
  progress "repair at global route"
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  exclude_port_hold
  # Allow hold buffers past the default limit of 20% of the instances (RSZ-0060)
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 50
  detailed_placement
  check_placement -verbose
  write_db $build/5_1_grt_1.odb
  progress "wrote $build/5_1_grt_1.odb"
  exit
}

# Detail phase: route the repaired design globally from scratch, then in detail
read_db $build/5_1_grt_4.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
progress "global_route after repair"
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/5_route_congestion_repair.rpt

progress "timing at global route"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/5_1_grt.odb

# Fill the rows with decap ahead of detailed routing
progress "fill_rows"
source flow/lib/fill.tcl
fill_rows $decap_cells $filler_cells
check_placement -verbose

# Route in detail
progress "detailed_route"
detailed_route \
  -output_drc $build/5_route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
check_antennas -verbose

# List the fragment inputs' paths and their hold cells
report_port_hold_cells $fragment_inputs $build/5_route_port_hold_cells.txt

write_db $build/5_route.odb
progress "wrote $build/5_route.odb"
