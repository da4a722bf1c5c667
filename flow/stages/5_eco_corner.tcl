# Timing ECO at one corner

# Sign-off times each corner in a session of its own, with the parasitics read
# before the constraints, and the port budgets count from the register whose
# clock arrival lies nearest the mean, which the constraints choose as they
# are read. With both corners loaded, as in the first session, that register
# can be another one: on run t19 sign-off's lay 58 ps later at SS, and inputs
# through hold cells missed setup by 37.8 ps at sign-off where the first
# session read +20.0 ps. These sessions load one corner as sign-off does, and
# the first session leaves port hold to them. At SS the first session speeds
# setup misses under the level's target with LVT where hold at SS keeps its
# guard, and slows port hold misses at SS. At FF it takes back each SS swap
# that leaves hold under the level's FF target and slows port hold misses at
# FF. The last session, at SS again, takes back each FF swap that leaves setup
# at SS under the level's target.

set start [clock seconds]
set level $::env(LEVEL)
set corner $::env(CORNER)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : "choose"}]
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/$level/eco.tcl
set build build/$level
proc progress {text} {
  puts "5_eco $::corner $::step: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design
source flow/stages/eco_swaps.tcl
source flow/lib/hold.tcl

# Read this corner's libraries, the routed database and the swaps so far
suppress_message STA 1111
suppress_message STA 1212
foreach vt $vts {
  foreach lib [dict get $cell_libs $corner $vt] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $kit_lib_dir/$macro.lib
}
foreach block $blocks {
  read_liberty $block_lib($block,$corner)
}
read_db $build/5_route.odb
proc apply_swaps {path} {
  set file [open $path]
  set names {}
  while {[gets $file line] >= 0} {
    lassign $line inst_name master_name
    [[ord::get_db_block] findInst $inst_name] swapMaster [[ord::get_db] findMaster $master_name]
    lappend names $inst_name
  }
  close $file
  return $names
}
set swapped [apply_swaps $build/5_eco_swaps.txt]
progress "applied [llength $swapped] swaps of the first session"

# Read the wires, then the constraints
read_spef $build/5_eco_routed.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_reference_registers $corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Swap back each listed swap whose cell leaves the slack of one kind under a target
# Returns the swaps kept, as {instance master}.
proc take_back {names property target from_suffix to_suffix} {
  set kept {}
  set taken_back 0
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match *$to_suffix $master]} continue
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == output"] {
      set worst [expr {min($worst, [get_property $pin $property])}]
    }
    if {$worst < $target} {
      $inst swapMaster [[ord::get_db] findMaster [string map [list $to_suffix $from_suffix] $master]]
      incr taken_back
    } else {
      lappend kept [list $name $master]
    }
  }
  progress "[llength $kept] swaps kept, $taken_back taken back for $property under $target ps"
  return $kept
}

# Add swaps to the list that the apply phase reads
proc append_swaps {entries} {
  set file [open $::build/5_eco_swaps.txt a]
  foreach entry $entries {
    puts $file $entry
  }
  close $file
}

if {$corner eq "ss" && $step eq "choose"} {
  # Speed setup misses with LVT where hold at SS keeps its guard
  set swaps [open $build/5_eco_swaps_ss.txt w]
  set count [swap_on_misses max $eco_setup_target _ASAP7_75t_R _ASAP7_75t_L slack_min $eco_setup_guard $eco_rounds $swaps]
  close $swaps
  progress "$count cells swapped to LVT at SS alone"

  # Slow port hold misses at SS where setup keeps its guard
  if {[dict exists $eco_hold_targets ss]} {
    only_port_hold
    set swaps [open $build/5_eco_swaps.txt a]
    set count [swap_on_misses min [dict get $eco_hold_targets ss] _ASAP7_75t_L _ASAP7_75t_R slack_max $eco_hold_guard $eco_rounds $swaps]
    close $swaps
    progress "$count cells swapped to RVT for port hold at SS"
  }
} elseif {$corner eq "ff"} {
  # Take back the SS swaps that leave hold under the FF target
  set target [dict get $eco_hold_targets ff]
  append_swaps [take_back [apply_swaps $build/5_eco_swaps_ss.txt] slack_min $target _ASAP7_75t_R _ASAP7_75t_L]

  # Slow port hold misses at FF
  # The setup guard here reads FF setup only, so the last session takes back
  # any of these swaps that costs setup at SS.
  only_port_hold
  set swaps [open $build/5_eco_swaps_ff.txt w]
  set count [swap_on_misses min $target _ASAP7_75t_L _ASAP7_75t_R slack_max $eco_hold_guard $eco_rounds $swaps]
  close $swaps
  progress "$count cells swapped to RVT for port hold at FF"
} else {
  # Take back the FF port hold swaps that leave setup at SS under the target
  append_swaps [take_back [apply_swaps $build/5_eco_swaps_ff.txt] slack_max $eco_setup_target _ASAP7_75t_L _ASAP7_75t_R]
}

progress "timing at $corner after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
