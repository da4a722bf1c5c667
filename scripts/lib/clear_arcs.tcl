# Paths through the flops' asynchronous set and clear arcs
#
# OpenSTA traces no path through a set or clear arc while its preset and
# clear arcs are off, as they are by default, in the flow and in sign-off.
# These procedures find the set and clear pins and the paths through them,
# for a session that turns the arcs on.

# Set and clear pins of the linked design's leaf cells
# Returns {active tied}: the pins from which a cell has a set or clear arc
# (role "Reg Set/Clr"), split into those that the case analysis and the tie
# cells hold constant and the rest. patterns name the cells, as get_cells
# takes them.
proc clear_arc_pins {patterns} {
  set arc_pins {}
  foreach lib_cell [get_lib_cells */*] {
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] eq "Reg Set/Clr"} {
        dict set arc_pins [get_name $lib_cell] [get_name [$arc_set from]] 1
      }
    }
  }
  set active {}
  set tied {}
  dict for {cell_name pin_names} $arc_pins {
    foreach cell [get_cells -quiet -filter "ref_name == $cell_name" $patterns] {
      foreach pin_name [dict keys $pin_names] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          lappend tied $pin
        } else {
          lappend active $pin
        }
      }
    }
  }
  return [list $active $tied]
}

# The set or clear pin that a path passes through, or "" for none
# A path that ends at such a pin does not pass through its arc.
proc clear_arc_on_path {path_end arc_pins} {
  set names {}
  foreach pin $arc_pins {
    dict set names [get_full_name $pin] 1
  }
  # The path's pins run from its endpoint back to its startpoint
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set name [get_full_name $pin]
    if {[dict exists $names $name]} {
      return $name
    }
  }
  return ""
}

# The constrained path ends through set and clear arcs, one for each endpoint
# Returns a list of {slack endpoint startpoint arc_pin is_path_delay}, worst first.
proc clear_arc_ends {arc_pins side} {
  set ends {}
  foreach path_end [find_timing_paths -through $arc_pins -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set arc_pin [clear_arc_on_path $path_end $arc_pins]
    if {$arc_pin eq ""} {
      continue
    }
    lappend ends [list [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end pin]] \
      [get_full_name [[[$path_end path] start_path] pin]] $arc_pin [$path_end is_path_delay]]
  }
  return [lsort -real -index 0 $ends]
}

# Time a path from an input port to an output port through a set or clear arc
# Returns {required arrival slack arc_pin} in ps for the worst path. A path
# that is not found, passes through no set or clear arc or has no max delay
# bound is an error.
proc clear_arc_port_path {from to arc_pins} {
  set path_ends [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max]
  if {![llength $path_ends]} {
    error "no path from $from to $to"
  }
  set path_end [lindex $path_ends 0]
  set arc_pin [clear_arc_on_path $path_end $arc_pins]
  if {$arc_pin eq ""} {
    error "the path from $from to $to passes through no set or clear arc"
  }
  if {![$path_end is_path_delay]} {
    error "the path from $from to $to has no max delay bound"
  }
  return [list [sta::time_sta_ui [$path_end data_required_time]] [sta::time_sta_ui [$path_end data_arrival_time]] \
    [sta::time_sta_ui [$path_end slack]] $arc_pin]
}

# Set the bounds through clear arcs that the SDC does not carry
# ring_rst_n reaches ring_out_valid only through its synchronizer flop's clear
# arc, so a bound in the SDC would match no path where the arcs are off, which
# sign-off's exceptions check fails. A session of a mode in which the reset
# ports are asynchronous sets it after the SDC: one core period (the SDC's
# reset_bound) after the port's 4.0 ns output budget.
proc set_clear_arc_bounds {} {
  set ring_output_budget 4000
  set_max_delay [expr {$::reset_bound + $ring_output_budget}] -ignore_clock_latency -from [get_ports ring_rst_n] \
    -to [get_ports ring_out_valid]
  set_false_path -hold -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
}
