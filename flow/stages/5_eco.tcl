# Timing ECO on the routed database

set start [clock seconds]
source flow/lib/setup.tcl
set build build/$level
proc progress {text} {
  puts "5_eco: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed wires
progress "extract_parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/5_eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_eco_routed.spef
}
progress "timing of the routed design"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record every cell and net before the repair
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair setup, then hold, against the extracted wires
# Fillers come out first so that new buffers find sites.
progress "repair_timing"
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# Find the cells that the repair added, resized or moved
proc changed_cells {cells_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $cells_before $name] || \
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] $x $y]} {
      dict set changed $name $inst
    }
  }
  return $changed
}
set changed [changed_cells $cells_before]
progress "[dict size $changed] cells added or resized"

if {[dict size $changed] == 0} {
  global_route -end_incremental
} else {
  # Legalize the new and resized cells around the others, which stay locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Unroute every net whose pins changed or moved, then route those again
  set changed [changed_cells $cells_before]
  set unrouted {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set unrouted [$net getName] $net
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
      dict set unrouted $name $net
    }
  }
  foreach {name net} $unrouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  progress "[dict size $unrouted] nets unrouted"
  global_route -end_incremental -congestion_report_file $build/5_eco_congestion.rpt
}

# Fill the rows again
filler_placement [concat $filler_cells [string map {_ASAP7_75t_L _ASAP7_75t_R} $filler_cells]]
check_placement -verbose

if {[dict size $changed] > 0} {
  progress "detailed_route"
  detailed_route \
    -output_drc $build/5_eco_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1
  check_antennas -verbose
}

write_db $build/5_eco.odb
progress "wrote $build/5_eco.odb"
