# Spare cell groups

# Cells of one group, by kind
# The AND-OR cell with a spare inverter makes a 2:1 select.
set spare_mix {
  inv   INVx1_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    1
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  xor2  XOR2xp5_ASAP7_75t_R  1
  xnor2 XNOR2xp5_ASAP7_75t_R 1
  ao22  AO22x1_ASAP7_75t_R   1
  sdff  SDFHx1_ASAP7_75t_R   1
}

# Logic cells of the block, as {name x y} in microns at their centres
proc spare_logic_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend cells [list [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $cells
}

# Group centres
# Logic cells are counted in 2 um bins. A hexagonal lattice of the radius is
# laid over them, and each lattice point with logic in its cell gets a group
# at the logic bin nearest to it. A greedy cover then adds groups where they
# reach the most logic that no group reaches yet, such as at the ends of a
# strip or a channel. Of the offsets tried, the one that needs the fewest
# groups is kept. Groups are then added beside the busiest group, the one
# nearest to the most logic cells, until no group is nearest to more than
# cells_per_group cells and the spares reach the given share of the logic.
# Each centre lies on a logic cell, so in a placeable area.
proc spare_group_centres {logic radius cells_per_group group_size share} {
  set bin 2.0
  set reach [expr {$radius - $bin / sqrt(2.0)}]

  # Count the logic in bins, each bin at the logic cell nearest its middle
  foreach cell $logic {
    lassign $cell name x y
    set key [expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]
    if {![info exists weight($key)]} {
      set weight($key) 0
      set site($key) [list $x $y]
      set site_distance($key) 1e9
    }
    incr weight($key)
    lassign [split $key ,] column row
    set distance [expr {hypot($x - ($column + 0.5) * $bin, $y - ($row + 0.5) * $bin)}]
    if {$distance < $site_distance($key)} {
      set site($key) [list $x $y]
      set site_distance($key) $distance
    }
  }
  set keys [lsort -dictionary [array names weight]]

  # List the bins within reach of each bin
  set span [expr {int(ceil($reach / $bin))}]
  foreach key $keys {
    lassign [split $key ,] column row
    set neighbours($key) {}
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy -$span} {$dy <= $span} {incr dy} {
        set other [expr {$column + $dx}],[expr {$row + $dy}]
        if {![info exists weight($other)]} continue
        if {hypot($dx, $dy) * $bin <= $reach} {
          lappend neighbours($key) $other
        }
      }
    }
  }

  # Try each lattice offset
  set row_pitch [expr {1.5 * $reach}]
  set column_pitch [expr {sqrt(3.0) * $reach}]
  set best_centres ""
  foreach offset_x {0.0 0.25 0.5 0.75} {
    foreach offset_y {0.0 0.25 0.5 0.75} {
      # Give each lattice point the bin nearest to it
      array unset nearest
      foreach key $keys {
        lassign $site($key) x y
        set row [expr {int(round($y / $row_pitch - $offset_y))}]
        set best_point ""
        foreach candidate_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
          set shift [expr {($candidate_row % 2) * 0.5 + $offset_x}]
          set column [expr {int(round($x / $column_pitch - $shift))}]
          foreach candidate_column [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            set point_x [expr {($candidate_column + $shift) * $column_pitch}]
            set point_y [expr {($candidate_row + $offset_y) * $row_pitch}]
            set distance [expr {hypot($x - $point_x, $y - $point_y)}]
            if {$best_point eq "" || $distance < $best_distance} {
              set best_point $candidate_column,$candidate_row
              set best_distance $distance
            }
          }
        }
        if {![info exists nearest($best_point)] || $best_distance < [lindex $nearest($best_point) 1]} {
          set nearest($best_point) [list $key $best_distance]
        }
      }
      set centres [lsort -dictionary [lmap point [array names nearest] {lindex $nearest($point) 0}]]

      # Cover the rest greedily, recounting a candidate's gain only when it leads
      array unset covered
      foreach centre $centres {
        foreach other $neighbours($centre) {
          set covered($other) 1
        }
      }
      set queue {}
      foreach key $keys {
        set gain 0
        foreach other $neighbours($key) {
          if {![info exists covered($other)]} {
            incr gain $weight($other)
          }
        }
        if {$gain} {
          lappend queue [list $key $gain]
        }
      }
      set queue [lsort -integer -decreasing -index 1 $queue]
      while {[llength $queue]} {
        lassign [lindex $queue 0] key stale
        set queue [lrange $queue 1 end]
        set fresh 0
        foreach other $neighbours($key) {
          if {![info exists covered($other)]} {
            incr fresh $weight($other)
          }
        }
        if {$fresh == 0} continue
        if {[llength $queue] && $fresh < [lindex $queue 0 1]} {
          set index 0
          while {$index < [llength $queue] && [lindex $queue $index 1] > $fresh} {
            incr index
          }
          set queue [linsert $queue $index [list $key $fresh]]
          continue
        }
        lappend centres $key
        foreach other $neighbours($key) {
          set covered($other) 1
        }
      }
      if {$best_centres eq "" || [llength $centres] < [llength $best_centres]} {
        set best_centres $centres
        set lattice_count [array size nearest]
      }
    }
  }
  set centres $best_centres
  set cover_count [llength $centres]

  # Add groups beside the busiest one
  set logic_count [llength $logic]
  set minimum [expr {int(ceil($share * $logic_count / $group_size))}]
  while 1 {
    array unset load
    array unset members
    foreach key $keys {
      lassign $site($key) x y
      set best ""
      foreach centre $centres {
        lassign $site($centre) cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $centre
          set best_distance $distance
        }
      }
      incr load($best) $weight($key)
      lappend members($best) $key
    }
    set busiest [lindex [lsort -integer -decreasing -index 1 [lmap centre $centres {list $centre $load($centre)}]] 0]
    lassign $busiest busiest busiest_load
    if {[llength $centres] >= $minimum && $busiest_load <= $cells_per_group} break

    # Split the busiest group's bins about the farthest one
    lassign $site($busiest) cx cy
    set far ""
    foreach key $members($busiest) {
      lassign $site($key) x y
      set distance [expr {hypot($x - $cx, $y - $cy)}]
      if {$far eq "" || $distance > $far_distance} {
        set far $key
        set far_distance $distance
      }
    }
    lassign $site($far) fx fy
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0
    foreach key $members($busiest) {
      lassign $site($key) x y
      if {hypot($x - $fx, $y - $fy) < hypot($x - $cx, $y - $cy)} {
        set sum_x [expr {$sum_x + $weight($key) * $x}]
        set sum_y [expr {$sum_y + $weight($key) * $y}]
        incr sum_weight $weight($key)
      }
    }
    set mean_x [expr {$sum_x / $sum_weight}]
    set mean_y [expr {$sum_y / $sum_weight}]
    set new ""
    foreach key $members($busiest) {
      lassign $site($key) x y
      set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
      if {$new eq "" || $distance < $new_distance} {
        set new $key
        set new_distance $distance
      }
    }
    if {$new in $centres} {
      error "spare_group_centres: cannot split the group at $site($busiest)"
    }
    lappend centres $new
  }
  puts [format "spares: %d groups on the lattice, %d to reach all logic within %.1f um, %d in all, at most %d logic cells nearest to one" \
    $lattice_count $cover_count $radius [llength $centres] $busiest_load]
  return [lmap centre $centres {set site($centre)}]
}

# Create the spare groups after global placement
# Every input is tied low by the group's own tie cell and every output is left
# open. Gates and ties are dont_touch so that repair leaves them alone. The
# flops stay free, since a dont_touch flop stops the tree builder, and their
# tied clock keeps them out of the tree and the scan chains.
proc insert_spare_groups {radius cells_per_group share tie_cell} {
  global spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set logic [spare_logic_cells $block]
  set group_size 0
  foreach {kind master_name count} $spare_mix {
    incr group_size $count
  }
  set centres [spare_group_centres $logic $radius $cells_per_group $group_size $share]

  set power_net [$block findNet VDD]
  set ground_net [$block findNet VSS]
  if {$power_net eq "NULL" || $ground_net eq "NULL"} {
    error "insert_spare_groups: no VDD or VSS net"
  }
  set group 0
  set spare_names {}
  set tie_names {}
  set tie_nets {}
  foreach centre $centres {
    set prefix [format spare_g%02d $group]
    lassign $centre centre_x centre_y
    set members {}
    foreach {kind master_name count} $spare_mix {
      for {set index 1} {$index <= $count} {incr index} {
        lappend members ${prefix}_${kind}_$index $master_name
      }
    }
    lappend members ${prefix}_tie $tie_cell

    # Stack the members in three rows around the centre
    set row_x {0 0 0}
    set placed {}
    foreach {name master_name} $members {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "insert_spare_groups: no master $master_name"
      }
      set row [expr {[llength $placed] % 3}]
      set inst [odb::dbInst_create $block $master $name]
      lappend placed [list $inst $row [lindex $row_x $row]]
      lset row_x $row [expr {[lindex $row_x $row] + [$master getWidth]}]
    }
    set span [tcl::mathfunc::max {*}$row_x]
    foreach entry $placed {
      lassign $entry inst row offset
      set x [expr {int(round($centre_x * $dbu)) - $span / 2 + $offset}]
      set y [expr {int(round($centre_y * $dbu)) + ($row - 1) * $row_height}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }

    # Join the supply pins now, since global_connect skips dont_touch cells
    foreach {name master_name} $members {
      foreach iterm [[$block findInst $name] getITerms] {
        set type [$iterm getSigType]
        if {$type eq "POWER"} {
          $iterm connect $power_net
        } elseif {$type eq "GROUND"} {
          $iterm connect $ground_net
        }
      }
    }

    # Tie every input to the group's tie cell
    set tie_inst [$block findInst ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    foreach iterm [$tie_inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
    foreach {name master_name} $members {
      if {$name eq "${prefix}_tie"} continue
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {![string match ${prefix}_sdff_* $name]} {
        lappend spare_names $name
      }
    }
    lappend tie_names ${prefix}_tie
    lappend tie_nets ${prefix}_tie_low
    incr group
  }

  set_dont_touch [get_cells [concat $spare_names $tie_names]]
  set_dont_touch [get_nets $tie_nets]
  puts [format "spares: %d groups of %d cells and a tie, %d spares for %d logic cells (%.2f%%)" \
    $group $group_size [expr {$group * $group_size}] [llength $logic] \
    [expr {100.0 * $group * $group_size / [llength $logic]}]]
}
