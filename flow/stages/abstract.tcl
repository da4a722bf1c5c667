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

