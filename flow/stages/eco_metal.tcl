# Metal-only ECO on spare cells

set start [clock seconds]
source flow/lib/setup.tcl
source eco/$level/settings.tcl
proc progress {text} {
  puts "eco_metal: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

set base build/$level/6_final.odb
if {[info exists ::env(BASE)] && $::env(BASE) ne ""} {
  set base $::env(BASE)
}
read_db $base
set block [ord::get_db_block]
progress "read $base"

# Record every instance and the fill
proc placement_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}

proc fill_record {block} {
  set record {}
  foreach fill [$block getFills] {
    set box [$fill getRect]
    lappend record [list [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $record]
}

# Record every net's wires, point by point
# A rule entry marks a tapered or non-default piece, and a junction's operand
# counts entries, so the geometry leaves both out.
proc wire_record {net {geometry 0}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set record {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    if {$geometry} {
      set kind [expr {$opcode & 31}]
      if {$kind == 3 || $kind == 15} {
        continue
      }
      if {$kind == 2} {
        lappend record j
        continue
      }
      lappend record $kind [$wire getData $index]
    } else {
      lappend record $opcode [$wire getData $index]
    }
  }
  return $record
}

set placement_before [placement_record $block]
set fill_before [fill_record $block]
set fill_cells 0
dict for {name entry} $placement_before {
  if {[string match DECAP* [lindex $entry 0]] || [string match FILLER* [lindex $entry 0]]} {
    incr fill_cells
  }
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_record $net]
}
progress "recorded [dict size $placement_before] instances, $fill_cells of them fill cells, [llength $fill_before] fill shapes and the wires of [dict size $wires_before] nets"

# Edits of a change script, checked in full before the first edit
# The stage runs from a copy in the run folder, with the edits beside it.
source [file join [file dirname [info script]] eco_metal_edits.tcl]
set changes $::env(CHANGES)
progress "checking $changes"
set checked [eco_check_change $changes]
progress "checked $changes: $checked edits find their objects as the change expects"

# Apply the change inside incremental global routing
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set global_start [clock seconds]
progress "global_route -start_incremental"
global_route -start_incremental

progress "source $changes"
source $changes

# Destroy the wires of every touched net
foreach net_name $touched_nets {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress "destroyed the wires of [llength $touched_nets] nets: $touched_nets"

progress "global_route -end_incremental"
global_route -end_incremental -verbose
set global_seconds [expr {[clock seconds] - $global_start}]
progress "global routing took $global_seconds s"

# Time the changed paths on global routes, at both corners
# Every path through a net that the change made or moved keeps the settings'
# margins, or the stage stops before detailed routing.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set timing_failed 0
foreach net_name $touched_nets {
  if {[string match $::eco_metal_tie_nets $net_name]} {
    continue
  }
  set pins [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == input"]
  if {[llength $pins] == 0} {
    continue
  }
  foreach corner $corners {
    foreach {delay margin} [list max $eco_metal_setup_margin min $eco_metal_hold_margin] {
      # A net can carry paths of more than one clock, one path each
      foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        puts [format "eco_metal: timing %s %s through %s: slack %.1f ps at %s" $corner $delay $net_name $slack $endpoint]
        if {$slack < $margin} {
          set timing_failed 1
        }
      }
    }
  }
}
if {$timing_failed} {
  puts "eco_metal: FAIL a changed path keeps less than its margin at global route, so nothing is routed"
  exit 1
}

# Keep the clock nets' wires
# The router rewrites every net it reads, and drops the taper marks of some
# wires with a non-default rule. It then holds those wires to the rule's
# double spacing, and reports markers beside every clock pin. The clock nets
# go to the router without their rule, as the wires they already are, and
# get their own wires and rule back afterwards.
set kept_wires [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getName] in $touched_nets} {
    continue
  }
  set copy [odb::dbWire_create $block 0]
  $copy append [$net getWire]
  dict set kept_wires [$net getName] [list $rule $copy]
  $net setNonDefaultRule NULL
}
progress "kept the wires of [dict size $kept_wires] nets with a non-default rule"

# Route in detail
set out $::env(OUT)
file mkdir $out
set detail_start [clock seconds]
progress "detailed_route"
detailed_route -output_drc $out/eco_metal_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $eco_metal_end_iteration -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]
set markers 0
set shorts 0
set report [open $out/eco_metal_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr markers
    if {[string match -nocase "*short*" $line]} {
      incr shorts
    }
  }
}
close $report
progress "detailed routing took $detail_seconds s and left $markers markers, $shorts of them shorts"
if {$markers > 0} {
  puts "eco_metal: FAIL the router left $markers markers ($shorts shorts) in $out/eco_metal_drc.rpt, so nothing is written"
  exit 1
}

# Give the clock nets their own wires and rule back
# The router may not have moved them. A clock net whose points changed is a
# failure, since its old wires would then cross the new ones.
set clock_moved {}
dict for {net_name entry} $kept_wires {
  lassign $entry rule copy
  set net [$block findNet $net_name]
  set routed [wire_record $net 1]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $copy attach $net
  $net setNonDefaultRule $rule
  if {[wire_record $net 1] ne $routed} {
    lappend clock_moved $net_name
  }
}
progress "restored the wires and rule of [dict size $kept_wires] nets; the router moved [llength $clock_moved] of them"
if {[llength $clock_moved] > 0} {
  puts "eco_metal: FAIL the router moved clock nets: [lrange $clock_moved 0 9]"
  exit 1
}

progress "check_antennas"
set antenna_nets [check_antennas -verbose]
progress "$antenna_nets nets with antenna violations"

# Check that only wires changed
set placement_after [placement_record $block]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $placement_after {
  if {![dict exists $placement_before $name]} {
    lappend added $name
  }
}
dict for {name entry} $placement_before {
  if {![dict exists $placement_after $name]} {
    lappend removed $name
    continue
  }
  set after [dict get $placement_after $name]
  if {[lindex $entry 0] ne [lindex $after 0]} {
    lappend resized $name
  }
  if {[lrange $entry 1 end] ne [lrange $after 1 end]} {
    lappend moved $name
  }
}
# Count the nets whose wires changed
set rerouted {}
set untouched_rerouted {}
foreach net [$block getNets] {
  set net_name [$net getName]
  set before ""
  if {[dict exists $wires_before $net_name]} {
    set before [dict get $wires_before $net_name]
  }
  if {[wire_record $net] ne $before} {
    lappend rerouted $net_name
    if {$net_name ni $touched_nets} {
      lappend untouched_rerouted $net_name
    }
  }
}
set rerouted_file [open $out/eco_metal_rerouted.txt w]
puts $rerouted_file [join $rerouted \n]
close $rerouted_file
progress "[llength $rerouted] nets have new wires, [llength $untouched_rerouted] of them not touched by the change: [lrange $untouched_rerouted 0 19]"

set fill_after [fill_record $block]
set fill_changed [expr {$fill_after ne $fill_before}]
progress "[llength $added] instances added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved; fill shapes changed: $fill_changed"
if {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved] + $fill_changed > 0} {
  foreach kind {added removed resized moved} {
    foreach name [lrange [set $kind] 0 9] {
      puts "eco_metal: $kind $name"
    }
  }
  puts "eco_metal: FAIL the change is not metal-only, so nothing is written"
  exit 1
}

# Write the database
write_db $out/6_final.odb
progress "wrote $out/6_final.odb (global route $global_seconds s, detailed route $detail_seconds s)"
