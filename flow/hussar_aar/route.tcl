# Top routing stage

set start [clock seconds]
source flow/lib/setup.tcl
source flow/lib/hold.tcl
set build build/$level
set phase $::env(PHASE)
proc progress {text} {
  puts "5_route $::phase: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

read_db $build/[expr {$phase eq "global" ? "4_cts" : "5_1_grt_4"}].odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Offer the kit's hold buffers to repair, as at the clock stage
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# Give the stream's first stage its routing-stage hold uncertainty
source flow/hussar_aar/route_constraints.tcl

# Port registers' clock arrival less their clock's mean at SS, in ps
proc port_register_offsets {} {
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] \
                     {^(scan_en|test_mode|.*rst_n)$}]
  set port_registers {}
  foreach inst [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    if {[dict exists $registers [get_full_name $inst]]} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
  set offsets {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set arrivals {}
    dict for {pin corners} $pins {
      if {[dict exists $corners ss]} {
        dict set arrivals $pin [sta::time_sta_ui [dict get $corners ss]]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {pin arrival} $arrivals {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        dict set offsets $pin [expr {$arrival - $mean}]
      }
    }
  }
  return $offsets
}

# Route globally, then repair and route again from scratch
# Every repair is followed by a full global route, not an incremental one. On
# release 1.0's flow an incremental route after repair stopped OpenROAD
# (EST-0104 after a clock pin move, GRT-0229 on an edge whose usage wrapped
# round), or rerouted the junction's dirty nets on one thread for two hours.
# A full route takes about two minutes on ten threads. A shell beside the
# session ends the stage when a round overruns, since a route that cannot
# settle cannot be interrupted from Tcl.
set round_limit_minutes 20
set rounds [expr {$phase eq "global" ? 3 : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  progress "global route $round of $rounds, limited to $round_limit_minutes minutes with its repair"
  set watchdog [exec sh -c "sleep [expr {60 * $round_limit_minutes}] && echo '5_route: round $round did not finish in $round_limit_minutes minutes, stopping the stage' >&2 && kill [pid]" &]
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $build/5_route_congestion_${phase}_$round.rpt

  progress "timing on global route $round"
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  set offsets [lsort -real [dict values [port_register_offsets]]]
  progress [format "port registers from %.1f to %.1f ps of their mean at SS" [lindex $offsets 0] [lindex $offsets end]]
  if {$phase eq "detail"} {
    exec kill $watchdog
    break
  }

  # Repair slew and setup
  # Hold is left to the port hold sessions and the ECO. On run t24 the
  # round's hold repair added 21 cells in 20 minutes of passes on global-route
  # parasitics, for 253 endpoints at most 14.7 ps short, most of them scan
  # inputs of the stream's first stage under its 38 ps uncertainty, and the
  # round limit stopped the stage. On t20 the same repair gave up after two
  # passes with 45 cells resized.
  progress "repair on global route $round"
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  check_placement -verbose
  exec kill $watchdog
}
if {$phase eq "global"} {
  write_db $build/5_1_grt_1.odb
  progress "wrote $build/5_1_grt_1.odb"
  exit
}
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $build/5_1_grt.odb
progress "wrote $build/5_1_grt.odb"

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
