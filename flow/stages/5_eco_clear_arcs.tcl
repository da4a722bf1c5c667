# Timing ECO of the paths through set and clear arcs, at SS in func
#
# OpenSTA leaves the flops' set and clear arcs off, so the other ECO sessions
# see no path through them. The reset ports reach frag_ready, m_axis_tvalid
# and ring_out_valid through their synchronizers' clear arcs, bounded where the
# reset ports are asynchronous: the func constraints bound the core reset's
# two ports, and scripts/lib/clear_arcs.tcl the ring's. This session reads the
# SS views, the routed database with the swaps so far and the func constraints,
# turns the arcs on, and speeds the paths through a set or clear arc that miss
# the setup target with LVT where hold at SS keeps its guard. Its swaps join
# the SS session's setup swaps, so that the FF session takes back those that
# leave hold under the FF target.

set start [clock seconds]
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/$level/eco.tcl
source scripts/lib/clear_arcs.tcl
set build build/$level
proc progress {text} {
  puts "5_eco clear arcs: $text ([expr {[clock seconds] - $::start}] s)"
}

suppress_message STA 1111
suppress_message STA 1212
foreach vt $vts {
  foreach lib [dict get $cell_libs ss $vt] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $kit_lib_dir/$macro.lib
}
foreach block $blocks {
  read_liberty $block_lib($block,ss)
}
read_db $build/5_route.odb
set swapped 0
foreach list {5_eco_swaps.txt 5_eco_swaps_ss.txt} {
  set file [open $build/$list]
  while {[gets $file line] >= 0} {
    lassign $line inst_name master_name
    [[ord::get_db_block] findInst $inst_name] swapMaster [[ord::get_db] findMaster $master_name]
    incr swapped
  }
  close $file
}
progress "applied $swapped swaps of the sessions before"
read_spef $build/5_eco_routed.spef
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_clear_arc_bounds

lassign [clear_arc_pins *] arc_pins tied_arc_pins
progress "[llength $arc_pins] set and clear pins, [llength $tied_arc_pins] tied"
if {![llength $arc_pins]} {
  error "5_eco clear arcs: no set or clear pin that is not tied"
}
sta::set_preset_clr_arcs_enabled 1
proc report_ends {} {
  foreach end [lrange [clear_arc_ends $::arc_pins max] 0 4] {
    lassign $end slack endpoint startpoint arc_pin
    progress [format "%.1f ps %s <- %s through %s" $slack $endpoint $startpoint $arc_pin]
  }
}
report_ends
# Swap the RVT drivers on the paths through the arcs that miss the target
# Unlike swap_on_misses, this walks past an output port at the path's end,
# since these paths end at ports. The path's pins run from the endpoint back
# to the startpoint.
set swaps [open $build/5_eco_swaps_ss.txt a]
set count 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -through $arc_pins -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $eco_setup_target] {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[$pin is_top_level_port]} break
      if {![$pin is_driver]} continue
      set db_inst [sta::sta_to_db_inst [$pin instance]]
      if {[string match *_ASAP7_75t_R [[$db_inst getMaster] getName]]} {
        dict set candidates [$db_inst getName] [list $db_inst $pin]
      }
    }
  }
  set round_count 0
  dict for {name entry} $candidates {
    lassign $entry db_inst pin
    if {[get_property $pin slack_min] < $eco_setup_guard} continue
    set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} [[$db_inst getMaster] getName]]]
    if {$twin eq "NULL"} continue
    $db_inst swapMaster $twin
    puts $swaps [list $name [$twin getName]]
    incr round_count
  }
  incr count $round_count
  progress "round $round swapped $round_count of [dict size $candidates] cells"
  if {$round_count == 0} break
}
close $swaps
progress "$count cells swapped to LVT on paths through set and clear arcs"
report_ends
