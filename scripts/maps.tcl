# Heat maps of a level

set start [clock seconds]
proc progress {text} {
  puts "maps: $text ([expr {[clock seconds] - $::start}] s)"
}

set level $::env(LEVEL)
set odb_path $::env(ODB)
set out $::env(OUT)
set build_root build
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
  set build_root $::env(BUILD)
}
progress "$level from $odb_path"
if {![file isfile $odb_path] || ![file readable $odb_path]} {
  error "maps: cannot read $odb_path"
}
set estimate_path $build_root/aar_partition/ir_3_place.txt
if {$level eq "hussar_aar" && ![file readable $estimate_path]} {
  error "maps: the top's IR drop needs the partition's estimate $estimate_path"
}
file mkdir $out
set ::env(QT_QPA_PLATFORM) offscreen

# Read the typical corner, as the IR estimate does
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
source flow/lib/macros.tcl
source scripts/lib/ir.tcl

# Read the blocks' views from BUILD, since the level's setup names them under build/
foreach block_name $blocks {
  regsub {^build/} $block_lef($block_name) $build_root/ block_lef($block_name)
  regsub {^build/} $block_lib($block_name,tt) $build_root/ block_lib($block_name,tt)
}

read_corner_views tt
read_db $odb_path
apply_corner_settings
read_sdc $flow_sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Collect the names and outlines of the macros and blocks, in um
set macro_names {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [$inst getName] 1
    set box [$inst getBBox]
    lappend macro_boxes [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $corner}]
  }
}

# Picture and bin sizes
set picture_width 1600
set bin_size 5.0

# Set a heat map option and read it back
# An option that the map does not take, or a choice it does not offer, is otherwise dropped without a message.
proc set_heatmap_option {map option type value} {
  gui::set_heatmap $map $option $value
  set readback [gui::get_heatmap_$type $map $option]
  if {($type eq "double" && $readback != $value) || ($type ne "double" && $readback ne $value)} {
    error "maps: $map heat map keeps $option at '$readback', not '$value'"
  }
}

# Save a picture and check that it was written
# save_image writes nothing for a database without a die and says nothing about it.
proc save_picture {path args} {
  global picture_width
  file delete $path
  save_image -width $picture_width {*}$args $path
  if {![file exists $path] || [file size $path] == 0} {
    error "maps: no picture in $path"
  }
  progress "wrote $path"
}

# Dump a heat map's bins and return them as {value x0 y0 x1 y1}, highest value first
# Dumping a map that holds no data is an error of the GUI.
proc read_heatmap {map path} {
  gui::set_heatmap $map rebuild
  gui::dump_heatmap $map $path
  set file [open $path]
  gets $file
  set bins {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    if {![string is double -strict $value]} {
      close $file
      error "maps: $path has no value in '$line'"
    }
    lappend bins [list $value $x0 $y0 $x1 $y1]
  }
  close $file
  return [lsort -real -decreasing -index 0 $bins]
}

# Draw a heat map over the cells and return its bins
proc write_heatmap {map control name} {
  global out
  set_heatmap_option $map ShowLegend bool 1
  set bins [read_heatmap $map $out/$name.csv]
  if {[llength $bins] == 0 || [lindex $bins 0 0] <= 0} {
    error "maps: the $control heat map holds no data"
  }

  # Draw the map over the instances' outlines alone
  save_picture $out/$name.png \
    -display_option [list "Heat Maps/$control" true] \
    -display_option {Layers/* false} \
    -display_option {Nets/* false}
  return $bins
}

# Format a bin's corners in um
proc bin_place {bin} {
  lassign $bin value x0 y0 x1 y1
  return [format "(%.1f, %.1f) to (%.1f, %.1f)" $x0 $y0 $x1 $y1]
}

# Share of a rectangle covered by macros and blocks, in percent
proc macro_share {x0 y0 x1 y1} {
  global macro_boxes
  set covered 0.0
  foreach box $macro_boxes {
    lassign $box x_low y_low x_high y_high
    set width [expr {min($x1, $x_high) - max($x0, $x_low)}]
    set height [expr {min($y1, $y_high) - max($y0, $y_low)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + $width * $height}]
    }
  }
  return [expr {100.0 * $covered / (($x1 - $x0) * ($y1 - $y0))}]
}

# First bins of a list that no macro or block overlaps
proc clear_bins {bins count} {
  set clear {}
  foreach bin $bins {
    if {[llength $clear] >= $count} {
      break
    }
    if {[macro_share {*}[lrange $bin 1 4]] == 0.0} {
      lappend clear $bin
    }
  }
  return $clear
}

# Worst drop at each macro and block of a voltage file, highest first, as {drop name}
proc macro_drops {voltage_path reference} {
  global macro_names
  set worst {}
  set voltages [open $voltage_path]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields 0]
    if {[dict exists $macro_names $name]} {
      set drop [expr {abs($reference - [lindex $fields end])}]
      if {![dict exists $worst $name] || $drop > [dict get $worst $name]} {
        dict set worst $name $drop
      }
    }
  }
  close $voltages
  set drops {}
  dict for {name drop} $worst {
    lappend drops [list $drop $name]
  }
  return [lsort -real -decreasing -index 0 $drops]
}

set summary [list "Heat maps of $level from $odb_path, written by scripts/maps.tcl" ""]

# Draw the layout first
# The GUI sets its heat maps up with the first picture and drops a net or layer chosen before it.
save_picture $out/layout.png -display_option {Nets/Power false} -display_option {Nets/Ground false}

# Map the placement density, macros included
progress "placement density"
set_heatmap_option Placement GridX double $bin_size
set_heatmap_option Placement GridY double $bin_size
set bins [write_heatmap Placement "Placement Density" density]

# Rank the bins by cell area over the area that macros leave free
# Slivers at the core's edge and bins mostly under macros are left out, since their share rests on little area.
set ranked {}
foreach bin $bins {
  lassign $bin value x0 y0 x1 y1
  set macro_pct [macro_share $x0 $y0 $x1 $y1]
  if {($x1 - $x0) * ($y1 - $y0) >= 0.5 * $bin_size * $bin_size && $macro_pct <= 50.0} {
    set cell_pct [expr {100.0 * ($value - $macro_pct) / (100.0 - $macro_pct)}]
    lappend ranked [list $cell_pct $value $macro_pct $bin]
  }
}
lappend summary "Placement density in $bin_size um bins (density.png)" \
  "  densest bins by cell area over the area that macros leave free:" \
  "     cells     map  macros  bin"
foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
  lassign $entry cell_pct value macro_pct bin
  lappend summary [format "    %5.1f%%  %5.1f%%  %5.1f%%  %s" $cell_pct $value $macro_pct [bin_place $bin]]
}
lappend summary ""

# Analyze the static IR drop at the power virus, as the IR estimate does
progress "IR drop"
set_virus_activity
set macro_total_mw [set_macro_power]
set block_total_mw 0.0
if {$level eq "hussar_aar"} {
  lassign [set_partition_power $estimate_path] partition_mw block_total_mw
  progress "$partition_mw mW for each partition"
}
foreach net {VDD VSS} voltage [list $supply 0.0] {
  analyze_supply $level $net $voltage $out/bumps_$net.csv $out/ir_${net}_pins.csv
}
set power_mw [expr {[logic_power_mw] + $macro_total_mw + $block_total_mw}]
lappend summary "IR drop at the power virus, [format %.1f $power_mw] mW, $supply V" ""

# Report each net's worst pins and map its drop on the cells' rails
foreach net {VDD VSS} reference [list $supply 0.0] {
  lassign [worst_drop $out/ir_${net}_pins.csv $reference] drop pin
  lassign [split $pin ,] pin_inst pin_term pin_layer pin_x pin_y
  lappend summary [format "%s worst drop %.2f mV (%.3f%%) at %s/%s, (%.1f, %.1f) um" \
    $net [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}] $pin_inst $pin_term $pin_x $pin_y]
  set drops [macro_drops $out/ir_${net}_pins.csv $reference]
  if {[llength $drops] > 0} {
    lappend summary "  worst macros and blocks:"
    foreach entry [lrange $drops 0 4] {
      lappend summary [format "    %6.3f mV  %s" [expr {1e3 * [lindex $entry 0]}] [lindex $entry 1]]
    }
  }

  set_heatmap_option IRDrop Net string $net
  set_heatmap_option IRDrop Layer string M1
  set_heatmap_option IRDrop GridX double $bin_size
  set_heatmap_option IRDrop GridY double $bin_size
  set bins [write_heatmap IRDrop "IR Drop" ir_$net]
  lappend summary "  worst $bin_size um bins of M1 clear of macros and blocks (ir_$net.png):"
  foreach bin [clear_bins $bins 5] {
    lappend summary [format "    %6.3f mV  %s" [lindex $bin 0] [bin_place $bin]]
  }
  lappend summary ""
}

# Route globally unless the database holds route guides
# This follows the routing stage, except that congestion is allowed so that the map shows it.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {$guided} {
  progress "congestion of the database's global route"
  lappend summary "Routing congestion of the global route in the database"
} else {
  progress "global_route"
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $out/congestion.rpt
  lappend summary "Routing congestion of a global route with the routing stage's settings"
}

# Sum the overflow of each layer over the GCell grid
# The grid's usage counts wires, blockages and the capacity adjustments against the layer's tracks,
# so usage over capacity is the router's overflow.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "maps: the database has no GCell grid"
}
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set lowest [[$tech findLayer $min_route_layer] getRoutingLevel]
set highest [[$tech findLayer $max_route_layer] getRoutingLevel]
lappend summary "  $columns x $rows GCells, overflow by layer:" \
  "    layer  GCells over  overflow  worst"
set total_overflow 0.0
foreach layer_name $routing_layers {
  set layer [$tech findLayer $layer_name]
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} {
    continue
  }
  set over 0
  set overflow 0.0
  set worst 0.0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
      if {$excess > 0} {
        incr over
        set overflow [expr {$overflow + $excess}]
        set worst [expr {max($worst, $excess)}]
      }
    }
  }
  lappend summary [format "    %-5s %12d %9.0f %6.0f" $layer_name $over $overflow $worst]
  set total_overflow [expr {$total_overflow + $overflow}]
}
lappend summary [format "    %-5s %12s %9.0f" total "" $total_overflow]
progress [format "total overflow %.0f" $total_overflow]

# Map the congestion and list the fullest GCells clear of macros and blocks
# A GCell under a macro reads full from its blockages alone.
set bins [write_heatmap Routing "Routing Congestion" congestion]
set full 0
set full_clear 0
foreach bin $bins {
  if {[lindex $bin 0] < 100.0} {
    break
  }
  incr full
  if {[macro_share {*}[lrange $bin 1 4]] == 0.0} {
    incr full_clear
  }
}
lappend summary "  $full GCells at or over capacity on all layers together, $full_clear of them clear of macros and blocks (congestion.png)" \
  "  fullest GCells clear of macros and blocks:"
foreach bin [clear_bins $bins 5] {
  lappend summary [format "    %6.1f%%  %s" [lindex $bin 0] [bin_place $bin]]
}

# Write the summary
set summary_file [open $out/maps.txt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]
progress "wrote $out/maps.txt"
