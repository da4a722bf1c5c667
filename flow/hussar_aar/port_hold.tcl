# Top port hold at one corner

set start [clock seconds]
set level $::env(LEVEL)
set corner $::env(CORNER)
set step $::env(STEP)
set stage $::env(STAGE)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
source flow/lib/hold.tcl
set build build/$level
proc progress {text} {
  puts "port_hold $::stage $::corner $::step: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

# Read this corner alone, then the database
read_corner_views $corner
read_db $build/$::env(IN).odb
apply_corner_settings
if {$offer_hold_buffers} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
if {$stage eq "route" && [file exists flow/$level/route_constraints.tcl]} {
  source flow/$level/route_constraints.tcl
}
only_port_hold

# Estimate the wires as the stage does
if {$stage eq "route"} {
  progress "global_route"
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_reference_registers $corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set changed 0
if {$step eq "repair"} {
  # Repair setup at SS in the SS session
  # The session of both corners counts the port budgets from a register that
  # gave the scan outputs 30 ps more setup than SS alone does: on run t24's
  # clock stage scan_out[18] read +1.2 ps there and -29.0 ps at SS alone.
  if {$corner eq "ss"} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  }

  # Repair port hold and list the cells that the repair adds
  set before [instance_names]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 50
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  set file [open $build/$::env(OUT)_added.txt w]
  puts $file [join $added \n]
  close $file
  progress "[llength $added] cells added for port hold at $corner"
} else {
  # Take back or shorten hold cells that leave setup under the floor
  # Each cell of the FF session is timed for setup at SS. A shorter hold cell
  # is tried first, and a cell that no shorter one saves is removed.
  set file [open $build/$::env(CELLS)]
  set names [split [string trim [read $file]] \n]
  close $file
  set shortened 0
  set removed {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} continue
    set pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"]
    if {[get_property $pin slack_max] >= $hold_cell_setup_floor} continue
    set master [$inst getMaster]
    set kept 0
    if {[regexp {^HB([2-4])xp67(_ASAP7_75t_.*)$} [$master getName] -> size suffix]} {
      for {set shorter [expr {$size - 1}]} {$shorter >= 1} {incr shorter -1} {
        $inst swapMaster [[ord::get_db] findMaster HB${shorter}xp67$suffix]
        if {[get_property $pin slack_max] >= $hold_cell_setup_floor} {
          set kept 1
          break
        }
      }
      if {!$kept} {
        $inst swapMaster $master
      }
    }
    if {$kept} {
      incr shortened
    } else {
      lappend removed $name
    }
  }
  # Remove the rest on placement parasitics
  # After the swaps, remove_buffers stops with EST-0104 (inconsistent
  # parasitics state) on global-route parasitics, even after a new
  # estimate_parasitics -global_routing or a full global route. Placement
  # parasitics estimate the swapped nets again, and the removal itself does
  # not depend on them.
  if {[llength $removed]} {
    estimate_parasitics -placement
    remove_buffers {*}$removed
  }
  set changed [expr {$shortened + [llength $removed]}]
  progress "[llength $names] hold cells of the FF session: $shortened shortened, [llength $removed] removed for setup at SS under $hold_cell_setup_floor ps"
}

detailed_placement
check_placement -verbose

# Route again after a change in the second SS session of the routing stage,
# so that the timing below reads global-route parasitics of the changed nets
if {$step eq "recover" && $stage eq "route" && $changed} {
  progress "global_route after the change"
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
}

progress "timing at $corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
write_db $build/$::env(OUT).odb
progress "wrote $build/$::env(OUT).odb"
