# Clock tree stage steps

source flow/lib/clock.tcl
source flow/lib/hold.tcl
set build build/$level

proc progress {text} {
  puts "4_cts: $text ([expr {[clock seconds] - $::start}] s)"
}

# Build the register trees of the placed design
# The clock pins of the SRAMs and hardened blocks are detached for the build.
# The SRAMs get their pins back on buffers of their own, and the block clock
# pins are returned still detached, as {instance pin net}.
proc build_register_trees {} {
  global build flow_sdc min_route_layer max_route_layer blocks
  global cts_root_buffer cts_buffers cts_cluster_size cts_cluster_diameter
  read_db $build/3_place.odb
  read_sdc $flow_sdc
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer

  set macro_clock_pins [detach_macro_clocks]
  progress "clock_tree_synthesis"
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter

  # Sort the detached pins into SRAMs and blocks
  set sram_clock_pins {}
  set block_clock_pins {}
  foreach entry $macro_clock_pins {
    set master [[[ord::get_db_block] findInst [lindex $entry 0]] getMaster]
    if {[$master getName] in $blocks} {
      lappend block_clock_pins $entry
    } else {
      lappend sram_clock_pins $entry
    }
  }
  attach_macro_clocks $sram_clock_pins BUFx8_ASAP7_75t_L
  return $block_clock_pins
}

# Repair the design on the finished tree, report its timing and write the database
# Port registers more than port_limit ps ahead of their clock's mean arrival at
# SS are delayed first. Hold repair takes the options in hold_options as well,
# and leaves port paths to the sessions of one corner that follow the stage.
proc repair_on_clock_tree {port_limit {hold_options {}}} {
  global build flow_sdc buffer_cell setup_margin hold_margin capture_delay_rounds capture_delay_target
  repair_clock_nets

  # Bring early port registers close to their clock's mean arrival
  set_propagated_clock [all_clocks]
  delay_early_port_registers ss $port_limit BUFx4_ASAP7_75t_L 4
  detailed_placement

  # Read the constraints again against the built tree
  # Port budgets now count from the registers' mean clock arrival.
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_clock_skew -digits 1
  report_clock_latency -digits 1

  # Delay the capture registers of setup misses where the level asks for it
  if {$capture_delay_rounds > 0} {
    delay_capture_registers ss BUFx4_ASAP7_75t_L $capture_delay_target 40 $capture_delay_rounds
    estimate_parasitics -placement
  }

  # Repair setup, then hold with a margin for the top's flat timing
  progress "repair_timing"
  repair_design
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  isolate_scan_inputs $buffer_cell
  estimate_parasitics -placement
  exclude_port_hold
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}$hold_options
  # No optimize_mirroring, as in the placement stage: its result follows the
  # process's heap.
  detailed_placement
  check_placement -verbose

  # Report timing with the tree, before routing
  progress "timing at SS and FF with placement parasitics"
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -fields {slew cap fanout} -digits 1
  report_design_area

  write_db $build/4_cts_1.odb
  progress "wrote $build/4_cts_1.odb"
}
