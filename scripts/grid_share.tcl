# Power grid share of each layer

set start [clock seconds]
proc progress {text} {
  puts "grid_share: $text ([expr {[clock seconds] - $::start}] s)"
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
  error "grid_share: ODB is not set"
}
set odb_path $::env(ODB)
if {![file isfile $odb_path] || ![file readable $odb_path]} {
  error "grid_share: cannot read $odb_path"
}
progress "reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]

# Regions: the core, and the hub's logic column between the tile buffers
set core [$block getCoreArea]
set buffer_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend buffer_boxes [$inst getBBox]
  }
}
if {[llength $buffer_boxes] != 2} {
  error "grid_share: expected 2 tile buffers, found [llength $buffer_boxes]"
}
set buffer_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $buffer_boxes]
set regions [list \
  core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
  column [list [[lindex $buffer_boxes 0] xMax] [$core yMin] [[lindex $buffer_boxes 1] xMin] [$core yMax]]]

# Collect the metal of both supply nets per layer, via enclosures included
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
foreach layer $layers {
  set shapes($layer) {}
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "grid_share: no net $net_name"
  }
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set layer [[$wire getTechLayer] getName]
        if {[info exists shapes($layer)]} {
          lappend shapes($layer) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          incr count
        }
        continue
      }

      # Place the via's enclosures where the via stands
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      set via_box [$via getBBox]
      set dx [expr {[$wire xMin] - [$via_box xMin]}]
      set dy [expr {[$wire yMin] - [$via_box yMin]}]
      foreach box [$via getBoxes] {
        set tech_layer [$box getTechLayer]
        if {$tech_layer eq "NULL"} continue
        set layer [$tech_layer getName]
        if {[info exists shapes($layer)]} {
          lappend shapes($layer) [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
            [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
          incr count
        }
      }
    }
  }
  progress "$net_name: $count metal shapes"
}

# Union area of rectangles inside a region, by slabs along x
proc union_area {rects region} {
  lassign $region rx0 ry0 rx1 ry1
  set clipped {}
  set edges {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, $rx0)}]
    set y0 [expr {max($y0, $ry0)}]
    set x1 [expr {min($x1, $rx1)}]
    set y1 [expr {min($y1, $ry1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend edges $x0 $x1
    }
  }
  set clipped [lsort -integer -index 0 $clipped]
  set edges [lsort -integer -unique $edges]
  set area 0.0
  set active {}
  set next 0
  set total [llength $clipped]
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set slab_x0 [lindex $edges $i]
    set slab_x1 [lindex $edges [expr {$i + 1}]]
    while {$next < $total && [lindex $clipped $next 0] <= $slab_x0} {
      lappend active [lindex $clipped $next]
      incr next
    }
    set kept {}
    set spans {}
    foreach rect $active {
      if {[lindex $rect 2] > $slab_x0} {
        lappend kept $rect
        lappend spans [list [lindex $rect 1] [lindex $rect 3]]
      }
    }
    set active $kept
    set covered 0
    set reach -1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $reach} {
        set covered [expr {$covered + $y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        set covered [expr {$covered + $y1 - $reach}]
        set reach $y1
      }
    }
    set area [expr {$area + double($slab_x1 - $slab_x0) * $covered}]
  }
  return $area
}

# Measure each layer in each region
set lines [list [format "%-6s %8s %8s" layer core column]]
foreach layer $layers {
  set line [format "%-6s" $layer]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    set share [expr {100.0 * [union_area $shapes($layer) $region] / (double($x1 - $x0) * ($y1 - $y0))}]
    append line [format " %7.1f%%" $share]
  }
  lappend lines $line
  progress "$layer measured"
}
foreach {name region} $regions {
  lappend lines [format "%s: (%.3f, %.3f) to (%.3f, %.3f) um" $name \
    {*}[lmap value $region {ord::dbu_to_microns $value}]]
}
puts [join $lines \n]
