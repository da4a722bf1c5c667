# Macro queries

# Instances of a master, in dictionary order of their names
proc instances_of_master {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Whether the signal pins of a master lie on its west half in R0
proc pins_face_west {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set pin_x 0.0
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr pin_count
  }
  return [expr {$pin_x / $pin_count < [$master getWidth] / 2.0}]
}

# Width and height of a master in microns
proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Standard-cell area over the core area that macros leave free
proc free_area_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set macro_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$core_area <= $macro_area} {
    error "free_area_utilization: macros cover the whole core"
  }
  return [expr {$cell_area / ($core_area - $macro_area)}]
}
