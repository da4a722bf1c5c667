# Floorplan queries

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Sort instances by their west edge
proc west_to_east {insts} {
  return [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $insts]
}

# Find the side of a port
proc side_of {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set box [$bterm getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set distances [list \
    north [expr {$die_y1 - $y}] \
    south [expr {$y - $die_y0}] \
    west [expr {$x - $die_x0}] \
    east [expr {$die_x1 - $x}]]
  set best north
  set least 1e9
  foreach {side distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $side
    }
  }
  return [list $best $x $y]
}
