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

# Balance the port registers on the global routes
# The clock stage balances port registers on placement parasitics, and on run
# t10 a crossbar group delayed there came out 62 ps late, while the
# global-route estimate of every port register's offset from the mean came
# within 9 ps of the routed one. The clock buffer that drives port registers
# more than 25 ps late takes its input from one buffer further up the tree.
# The pins are moved through the timer's network edits, because removing or
# inserting a cell during an incremental global route stopped OpenROAD
# (EST-0104), and so did the next repair after a pin moved in the database
# alone, on run t14.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set offsets [port_register_offsets]
  set late_drivers {}
  foreach {pin offset} $offsets {
    if {$offset > 25.0} {
      dict set late_drivers [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] 1
    }
  }
  set sorted [lsort -real [dict values $offsets]]
  progress [format "port registers from %.1f to %.1f ps of their mean at SS, %d clock buffers drive late ones" \
              [lindex $sorted 0] [lindex $sorted end] [dict size $late_drivers]]

  # Each late driver with a buffer above it takes that buffer's input net
  set moves {}
  foreach driver [dict keys $late_drivers] {
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[[$driver findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
    lappend moves $driver [[[$parent getInst] findITerm A] getNet]
  }
  # No incremental route is opened without a move
  if {![llength $moves]} break
  global_route -start_incremental
  foreach {driver feed} $moves {
    set pin [get_pins [$driver getName]/A]
    disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
    connect_pin [$feed getName] $pin
    puts "route_repair: [$driver getName] fed from [$feed getName]"
  }
  global_route -end_incremental
}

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
