# Partition abstract and timing views

set start [clock seconds]
set level $::env(LEVEL)
set corner $::env(CORNER)
set source_stage $::env(SOURCE)
set build build/$level
puts "abstract: $level from $source_stage, corner $corner"

# Libraries of this corner alone
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
source flow/lib/liberty.tcl
source flow/lib/clock.tcl
read_corner_views $corner
read_db $build/$source_stage.odb
apply_corner_settings

# Constraints without a driving cell on clk
set ::clock_tree_built [expr {$source_stage ne "3_place"}]
read_sdc constraints/$level/views.sdc

# Leave the pin loads to the top
# write_timing_model adds the port loads of ports.sdc to every pin capacitance
# and to the load of every clock-to-output table, and the top's own wires load
# those pins again.
set_load 0 [all_inputs]
set_load 0 [all_outputs]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$source_stage eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}

# Physical view, once from the slow session
# Bus bits come out escaped (in_pixel\[0\]), which the top's netlist and the Liberty view do not match, so the escapes are removed.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
  set lef_file [open $build/$level.lef]
  set lef_text [read $lef_file]
  close $lef_file
  set lef_file [open $build/$level.lef w]
  puts -nonewline $lef_file [string map {"\\\[" "\[" "\\\]" "\]"} $lef_text]
  close $lef_file
  puts "abstract: wrote $build/$level.lef"
}

# Move bus bit pins into their bus groups
# From a database with joined bus ports, write_timing_model declares each bus
# with no member and writes its bits as separate pins, which the top then links
# to the bus's empty members, with no arc. The bits go inside their bus here.
proc move_bits_into_buses {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set bits {}
  set kept {}
  set block {}
  foreach line $lines {
    if {$block eq "" && [regexp {^    pin\("(\w+)\[\d+\]"\) \{$} $line -> bus]} {
      set block [list $line]
    } elseif {$block ne ""} {
      lappend block $line
      if {$line eq "    \}"} {
        dict lappend bits $bus {*}$block
        set block {}
      }
    } else {
      lappend kept $line
    }
  }
  set output {}
  set bus ""
  foreach line $kept {
    if {[regexp {^    bus\("(\w+)"\) \{$} $line -> name]} {
      set bus $name
    } elseif {$bus ne "" && $line eq "    \}"} {
      if {![dict exists $bits $bus]} {
        error "abstract: bus $bus has no bit pins in $path"
      }
      lappend output {*}[dict get $bits $bus]
      dict unset bits $bus
      set bus ""
    }
    lappend output $line
  }
  if {[dict size $bits]} {
    error "abstract: bit pins of [dict keys $bits] have no bus in $path"
  }
  set file [open $path w]
  puts -nonewline $file [join $output \n]
  close $file
}

# Median register latency from the clock port
# The top balances its tree to this figure. The view's max_clock_tree_path is
# the latest register's, 40 ps past the median at SS.
set latency_file [open $build/${level}_$corner.latency w]
puts $latency_file [format %.1f [median_register_arrival $corner]]
close $latency_file
puts "abstract: median register latency [format %.1f [median_register_arrival $corner]] ps at $corner"

# Timing view
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
group_liberty_buses $build/${level}_$corner.lib
move_bits_into_buses $build/${level}_$corner.lib
puts "abstract: wrote $build/${level}_$corner.lib ([expr {[clock seconds] - $start}] s)"

# Rewrite the boundary arcs of a view
# Setup and hold arcs become tables of the clock and data edges, and each
# clock-to-output arc gets an early copy. OpenSTA keeps one arc between two
# pins unless they differ in their condition, so both copies carry a condition
# on scan_en that always holds, and the top takes the late copy for setup and
# the early one for hold.
proc rewrite_boundary_arcs {path checks shifts clock_edges data_edges} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set index_1 [join [lmap edge $clock_edges {format %.5f $edge}] ", "]
  set index_2 [join [lmap edge $data_edges {format %.5f $edge}] ", "]
  set template [list "  lu_table_template(boundary_check) \{" "    variable_1 : related_pin_transition;" \
    "    variable_2 : constrained_pin_transition;" "    index_1(\"$index_1\");" "    index_2(\"$index_2\");" "  \}"]
  set output {}
  set pin ""
  set group {}
  set used {}
  foreach line $lines {
    if {$template ne "" && [string match "  lu_table_template(*" $line]} {
      lappend output {*}$template
      set template ""
    }
    if {[regexp {^    pin\("(.+)"\) \{$} $line -> name]} {
      set pin $name
    }
    if {![llength $group] && $line ne "      timing() \{"} {
      lappend output $line
      continue
    }
    lappend group $line
    if {$line ne "      \}"} continue

    if {![regexp {timing_type : (\w+);} [join $group \n] -> type]} {
      error "abstract: timing group of $pin without a type in $path"
    }
    if {$type in {setup_rising hold_rising}} {
      set check [string range $type 0 [string first _ $type]-1]
      for {set i 0} {$i < [llength $group]} {incr i} {
        set line [lindex $group $i]
        if {[regexp {^(\s+)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
          set key [list $pin $check $edge]
          if {![dict exists $checks $key]} {
            error "abstract: no $check arc timed for $edge at $pin"
          }
          if {![regexp {^\s+values\("[-0-9.]+"\);$} [lindex $group $i+1]] || [string trim [lindex $group $i+2]] ne "\}"} {
            error "abstract: unexpected $check table at $pin in $path"
          }
          set rows {}
          foreach row [dict get $checks $key] {
            lappend rows "\"[join [lmap value $row {format %.5f $value}] ", "]\""
          }
          lappend output "$indent${edge}_constraint(boundary_check) \{" "$indent  index_1(\"$index_1\");" \
            "$indent  index_2(\"$index_2\");" "$indent  values([join $rows ", "]);" "$indent\}"
          dict set used $key 1
          incr i 2
        } elseif {[string match *_constraint* $line]} {
          error "abstract: unexpected $check table at $pin in $path"
        } else {
          lappend output $line
        }
      }
    } elseif {$type eq "rising_edge"} {
      foreach edge {rise fall} {
        if {![dict exists $shifts [list $pin $edge]]} {
          error "abstract: no early $edge arrival timed at $pin"
        }
        dict set used [list $pin $edge] 1
      }
      set late {}
      set early {}
      set table ""
      foreach line $group {
        regexp {^\s+(\w+)\(\w+\) \{$} $line -> table
        if {[regexp {^(\s+)values\("(.*)"\);$} $line -> indent values] && $table in {cell_rise cell_fall}} {
          set shift [dict get $shifts [list $pin [string range $table 5 end]]]
          set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
          lappend early "${indent}values(\"[join $values ,]\");"
        } else {
          lappend early $line
        }
        lappend late $line
        if {[string match "*timing_type : rising_edge;" $line]} {
          lappend late "        when : \"scan_en | !scan_en\";"
          lappend early "        when : \"!scan_en | scan_en\";"
        }
      }
      lappend output {*}$late {*}$early
    } elseif {[string match *_constraint* [join $group \n]]} {
      error "abstract: $type arc at $pin is not rewritten in $path"
    } else {
      lappend output {*}$group
    }
    set group {}
  }
  if {$template ne ""} {
    error "abstract: no table template in $path"
  }
  foreach key [concat [dict keys $checks] [dict keys $shifts]] {
    if {![dict exists $used $key]} {
      error "abstract: [join $key " "] was timed but has no arc in $path"
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $output \n]
  close $file
}

# Drive the data ports from an ideal source
# SDC has no command that removes a driving cell, and a port with one ignores
# set_input_transition, so the cell is cleared through the timer.
set data_ports [all_inputs -no_clocks]
foreach port $data_ports {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}

proc port_arrival {port edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin $port] vertices] 0] $edge $side]
  if {$path eq "NULL"} {
    error "abstract: no $side $edge arrival at [get_full_name $port]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Find the offset of each check arc from its worst path
# The partition's derates stay on. A setup arc is the data delay less the
# clock latency plus setup time, which is a constant less the port arrival
# and slack. A hold arc is the clock latency less the data delay plus hold
# time, a constant plus the port arrival less slack.
set offsets {}
foreach port $data_ports {
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      set path_end [lindex [find_timing_paths -${edge}_from $port -path_delay $side] 0]
      if {$path_end eq ""} continue
      set points [get_property $path_end points]
      set arrival [get_property [lindex $points 0] arrival]
      set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $arrival}]
      set clock [sta::time_sta_ui [$path_end target_clk_delay]]
      set margin [sta::time_sta_ui [$path_end margin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {$check eq "setup"} {
        set offset [expr {$data - $clock + $margin + $arrival + $slack}]
      } else {
        set offset [expr {$clock - $data + $margin - $arrival + $slack}]
      }
      dict set offsets [list [get_full_name $port] $check $edge] $offset
    }
  }
}
puts "abstract: [dict size $offsets] check arcs found ([expr {[clock seconds] - $start}] s)"

# Time the checks over the clock and data edges
# The top gives the data pins 130 to 150 ps edges at SS and the clock pin
# about 25 ps, which the tables span.
set clock_edges {5 25 60}
set data_edges {10 40 80 160 320}
set checks {}
foreach clock_edge $clock_edges {
  set_input_transition $clock_edge [get_ports clk]
  set rows [dict map {key offset} $offsets {list}]
  foreach data_edge $data_edges {
    set_input_transition $data_edge $data_ports
    dict for {key offset} $offsets {
      lassign $key name check edge
      set port [get_ports $name]
      set side [expr {$check eq "setup" ? "max" : "min"}]
      set slack [get_property $port slack_${side}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "abstract: no $check slack at $name for a $data_edge ps edge"
      }
      set arrival [port_arrival $port $edge $side]
      if {$check eq "setup"} {
        dict lappend rows $key [expr {$offset - $arrival - $slack}]
      } else {
        dict lappend rows $key [expr {$offset + $arrival - $slack}]
      }
    }
  }
  dict for {key row} $rows {
    dict lappend checks $key $row
  }
}
set_input_transition 0 [get_ports clk]
puts "abstract: checks timed over [llength $clock_edges] clock and [llength $data_edges] data edges ([expr {[clock seconds] - $start}] s)"

# Find the early clock-to-output arrivals
# The view's tables hold the late path without derates, so the early path is
# timed the same way, and each early table is the late one less the gap.
if {[get_ports -quiet scan_en] eq ""} {
  error "abstract: no scan_en port for the conditions of the clock-to-output arcs"
}
unset_timing_derate
set shifts {}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    set arrivals {}
    foreach side {max min} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path_end ne ""} {
        lappend arrivals [sta::time_sta_ui [$path_end data_arrival_time]]
      }
    }
    if {[llength $arrivals] == 2} {
      dict set shifts [list [get_full_name $port] $edge] [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
    }
  }
}

# Write the tables and early arcs into the view
rewrite_boundary_arcs $build/${level}_$corner.lib $checks $shifts $clock_edges $data_edges
puts "abstract: rewrote [dict size $checks] check arcs and [dict size $shifts] clock-to-output edges in $build/${level}_$corner.lib ([expr {[clock seconds] - $start}] s)"
