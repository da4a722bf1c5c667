# Metal-only ECO on spare cells

set start [clock seconds]
source flow/lib/setup.tcl
source flow/$level/eco.tcl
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

set placement_before [placement_record $block]
set fill_before [fill_record $block]
set fill_cells 0
dict for {name entry} $placement_before {
  if {[string match DECAP* [lindex $entry 0]] || [string match FILLER* [lindex $entry 0]]} {
    incr fill_cells
  }
}
progress "recorded [dict size $placement_before] instances, $fill_cells of them fill cells, and [llength $fill_before] fill shapes"

# Edits of a change script
# Every net that an edit touches is kept in touched_nets, and its wires are
# destroyed before the incremental global route ends.
set touched_nets {}

proc eco_error {text} {
  error "eco_metal: $text"
}

proc eco_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_error "no instance $name"
  }
  return $inst
}

proc eco_spare_pin {inst_name pin_name} {
  set spare 0
  foreach pattern $::eco_metal_spares {
    if {[string match $pattern $inst_name]} {
      set spare 1
    }
  }
  if {!$spare} {
    eco_error "$inst_name is not a spare cell, so its pins stay as they are"
  }
  set iterm [[eco_instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    eco_error "no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    eco_error "no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    eco_error "$name is a supply or special net"
  }
  return $net
}

proc eco_touch {net} {
  if {[$net getName] ni $::touched_nets} {
    lappend ::touched_nets [$net getName]
  }
}

# Move a pin to a net, or off its net if the net is empty
# The spares and their tie nets are dont_touch, which odb enforces on every
# connect and disconnect, so the mark is lifted for the edit and put back.
proc eco_rewire {iterm net} {
  set marked {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "" && $object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# Create an empty net
proc eco_create_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    eco_error "net $name exists"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  eco_touch $net
  progress "created net $name"
}

# Take a spare's input off its group's tie net
proc eco_untie {inst_name pin_name} {
  set iterm [eco_spare_pin $inst_name $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![string match $::eco_metal_tie_nets [$net getName]]} {
    eco_error "$inst_name/$pin_name is not on a tie net"
  }
  eco_rewire $iterm ""
  eco_touch $net
  progress "untied $inst_name/$pin_name from [$net getName]"
}

# Connect a free pin of a spare to a net
proc eco_connect {inst_name pin_name net_name} {
  set iterm [eco_spare_pin $inst_name $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    eco_error "$inst_name/$pin_name is on [[$iterm getNet] getName]; untie it first"
  }
  set net [eco_net $net_name]
  eco_rewire $iterm $net
  eco_touch $net
  progress "connected $inst_name/$pin_name to $net_name"
}

# Move an input pin of any cell from its net to another
proc eco_move_sink {inst_name pin_name net_name} {
  set iterm [[eco_instance $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    eco_error "$inst_name/$pin_name is not an input pin"
  }
  set old_net [$iterm getNet]
  if {$old_net eq "NULL"} {
    eco_error "$inst_name/$pin_name is on no net"
  }
  set net [eco_net $net_name]
  eco_touch $old_net
  eco_rewire $iterm $net
  eco_touch $net
  progress "moved $inst_name/$pin_name from [$old_net getName] to $net_name"
}

# Reroute a net that no edit touched
# Use it for a net whose pin the router reports without an access point (DRT-1231).
proc eco_reroute {net_name} {
  eco_touch [eco_net $net_name]
  progress "rerouting $net_name"
}

# Apply the change inside incremental global routing
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set global_start [clock seconds]
progress "global_route -start_incremental"
global_route -start_incremental

set changes $::env(CHANGES)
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

# Route in detail
set out $::env(OUT)
file mkdir $out
set detail_start [clock seconds]
progress "detailed_route"
detailed_route -output_drc $out/eco_metal_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $eco_metal_end_iteration -verbose 1
set detail_seconds [expr {[clock seconds] - $detail_start}]
set markers 0
set report [open $out/eco_metal_drc.rpt]
while {[gets $report line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report
progress "detailed routing took $detail_seconds s and left $markers markers"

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

# Write the database and its netlist ahead of any extraction
write_db $out/6_final.odb
write_verilog $out/6_final.v
progress "wrote $out/6_final.odb and 6_final.v (global route $global_seconds s, detailed route $detail_seconds s)"
