# Top repairs on the incrementally routed design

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

# Report the port registers' offsets on the global routes
# On run t10 a crossbar group balanced at the clock stage came out 62 ps late
# after routing, while the global-route estimate of every port register's
# offset from the mean came within 9 ps of the routed one. Feeding a late
# clock buffer from one level further up the tree was tried here: removing or
# inserting a cell during an incremental global route stopped OpenROAD
# (EST-0104), and on run t14 so did the first repair after one input pin was
# moved, whether the pin was moved in the database or through the timer's
# network edits, inside an incremental route or before a full one. The stage
# therefore only reports the offsets, which sign-off bounds at 50 ps.
estimate_parasitics -global_routing
set offsets [lsort -real [dict values [port_register_offsets]]]
progress [format "port registers from %.1f to %.1f ps of their mean at SS" [lindex $offsets 0] [lindex $offsets end]]

# Repair again on the new global routes
# The incremental route that ends the first repair moves the repaired nets
# and the spine's long nets. On run t10 its estimate then read 30 slew misses
# up to 829 ps on the configuration nets into the partitions, setup at -52 ps
# on two scan outputs and hold at -28 ps on crossbar scan inputs, none of which
# the first repair had seen.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 50
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_route_congestion_repair_$round.rpt

  progress "timing after repair round $round on the new routes"
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
