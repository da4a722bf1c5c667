# Spare cell check

set start [clock milliseconds]
proc progress {text} {
  puts [format "spare_cells: %s (%.1f s)" $text [expr {([clock milliseconds] - $::start) / 1000.0}]]
}

set failures 0
proc fail {text} {
  incr ::failures
  puts "spare_cells: FAIL $text"
}

# Print the first 20 offenders below a failure
proc list_offenders {lines} {
  foreach line [lrange $lines 0 19] {
    puts "spare_cells:   $line"
  }
  if {[llength $lines] > 20} {
    puts "spare_cells:   and [expr {[llength $lines] - 20}] more"
  }
}

# Settings
foreach name {LEVEL ODB LIST RADIUS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_cells: FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set odb_file $::env(ODB)
set list_file $::env(LIST)
set radius $::env(RADIUS)
if {![string is double -strict $radius] || $radius <= 0} {
  puts "spare_cells: FAIL RADIUS $radius is not a positive number of microns"
  exit 1
}

# Read the database
progress "$level from $odb_file, reach $radius um"
if {![file isfile $odb_file] || ![file readable $odb_file]} {
  puts "spare_cells: FAIL cannot read $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "spare_cells: FAIL $odb_file does not hold $level"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Kind of each spare by its master
# Either tie polarity is accepted, since an ECO reconnects every input that it uses.
set spare_kinds {
  INVx1_    inv
  BUFx2_    buf
  NAND2x1_  nand2
  NOR2x1_   nor2
  AOI21x1_  aoi21
  OAI21x1_  oai21
  XOR2xp5_  xor2
  XNOR2xp5_ xnor2
  AO22x1_   ao22
  SDFHx1_   sdff
  TIELOx1_  tie
  TIEHIx1_  tie
}
set group_kinds [lsort -unique [dict values $spare_kinds]]

# Sort the instances
progress "sorting [llength [$block getInsts]] instances"
set spares {}
set logic {}
set unplaced {}
set foreign {}
set spacer_count 0
set tap_count 0
set macro_count 0
set standard_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$master isBlock] || [string match BLOCK* $type]} {
    incr macro_count
    continue
  }
  if {![string match CORE* $type]} {
    lappend foreign "$name ($master_name, $type)"
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced "$name ($master_name)"
    continue
  }
  incr standard_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[string match spare_g* $name]} {
    lappend spares [list $name $master_name $x $y $inst]
  } elseif {[string match DECAP* $master_name] || [string match FILLER* $master_name]} {
    incr spacer_count
  } elseif {[string match TAPCELL* $master_name]} {
    incr tap_count
  } else {
    lappend logic [list $name $x $y]
  }
}
if {[llength $foreign] > 0} {
  fail "[llength $foreign] instances are neither standard cells, macros nor blocks"
  list_offenders $foreign
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] standard cells are not placed"
  list_offenders $unplaced
}
progress [format "%d logic cells, %d spare instances, %d taps, %d fillers and decaps, %d macros and blocks" \
  [llength $logic] [llength $spares] $tap_count $spacer_count $macro_count]

# Assign groups and kinds
set groups [dict create]
set misnamed {}
set wrong_master {}
set spare_count 0
set tie_count 0
foreach spare $spares {
  lassign $spare name master_name x y inst
  set kind ""
  foreach {prefix candidate} $spare_kinds {
    if {[string match $prefix* $master_name]} {
      set kind $candidate
      break
    }
  }
  if {![regexp {^(spare_g[0-9]{2,})_(tie|([a-z0-9]+)_[0-9]+)$} $name -> group suffix named_kind]} {
    lappend misnamed "$name ($master_name)"
    continue
  }
  if {$named_kind eq ""} {
    set named_kind tie
  }
  if {$kind eq ""} {
    lappend wrong_master "$name has master $master_name, which is no spare kind"
    continue
  }
  if {$kind ne $named_kind} {
    lappend wrong_master "$name has master $master_name, a $kind, not a $named_kind"
    continue
  }
  dict lappend groups $group [list $name $kind $x $y $inst]
  if {$kind eq "tie"} {
    incr tie_count
  } else {
    incr spare_count
  }
}
if {[llength $misnamed] > 0} {
  fail "[llength $misnamed] spare_g* instances do not follow spare_gNN_<kind>_<k> or spare_gNN_tie"
  list_offenders $misnamed
}
if {[llength $wrong_master] > 0} {
  fail "[llength $wrong_master] spares have the wrong master"
  list_offenders $wrong_master
}
if {[dict size $groups] == 0} {
  fail "no spare groups in $odb_file"
}
progress "[dict size $groups] groups with $spare_count spares and $tie_count tie cells"

# Check that every group holds every kind
set incomplete {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set kinds [lsort -unique [lmap member [dict get $groups $group] {lindex $member 1}]]
  set missing {}
  foreach kind $group_kinds {
    if {$kind ni $kinds} {
      lappend missing $kind
    }
  }
  if {[llength $missing] > 0} {
    lappend incomplete "$group lacks [join $missing {, }]"
  }
}
if {[llength $incomplete] > 0} {
  fail "[llength $incomplete] groups lack a kind"
  list_offenders $incomplete
}

# Sort the spares into free and used ones
# A free spare has every input tied and its output open. A spare that an ECO
# used drives a net with loads and has no open input; an input it does not
# need may stay on the tie net.
proc tie_driven {net} {
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers [[[$other getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      lappend drivers port
    }
  }
  return [expr {[llength $drivers] == 1 && ([string match TIELO* [lindex $drivers 0]] || [string match TIEHI* [lindex $drivers 0]])}]
}

set loose {}
set used [dict create]
foreach group [lsort -dictionary [dict keys $groups]] {
  foreach member [dict get $groups $group] {
    lassign $member name kind x y inst
    if {$kind eq "tie"} {
      continue
    }
    set output_net ""
    set open_inputs {}
    set logic_inputs {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "$name/[$mterm getName]"
      set net [$iterm getNet]
      set direction [$mterm getIoType]
      if {$direction eq "OUTPUT"} {
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set output_net [$net getName]
        }
      } elseif {$direction eq "INPUT"} {
        if {$net eq "NULL"} {
          lappend open_inputs $pin
        } elseif {![tie_driven $net]} {
          lappend logic_inputs "$pin on [$net getName]"
        }
      } else {
        lappend loose "pin $pin has direction $direction"
      }
    }
    foreach pin $open_inputs {
      lappend loose "input $pin is unconnected"
    }
    if {$output_net ne ""} {
      dict set used $name "drives $output_net"
    } elseif {[llength $logic_inputs] > 0} {
      lappend loose "[join $logic_inputs {, }], but $name drives nothing"
    }
  }
}
if {[llength $loose] > 0} {
  fail "[llength $loose] spare pins are open or half wired"
  list_offenders $loose
}
progress "[dict size $used] spares are used by an ECO, [expr {$spare_count - [dict size $used]}] are free"

# Share of spares
set logic_count [llength $logic]
if {$logic_count == 0} {
  fail "no logic cells in $odb_file"
  set logic_share 0.0
} else {
  set logic_share [expr {100.0 * $spare_count / $logic_count}]
}
set counted [expr {$standard_count - $spacer_count}]
set counted_share [expr {$counted ? 100.0 * $spare_count / $counted : 0.0}]
set share_text [format "%d spares are %.2f%% of %d logic cells and %.2f%% of all %d placed standard cells but fillers and decaps" \
  $spare_count $logic_share $logic_count $counted_share $counted]
if {$logic_share < 1.0} {
  fail "$share_text, under 1%"
} else {
  progress $share_text
}

# Distance from a point to the group whose farthest member is nearest
# The distance to a group's centroid is a lower bound of the distance to its
# farthest member, so only groups whose centroid is nearer than the best
# distance found so far are measured member by member.
proc nearest_group {x y} {
  global group_names centroid_x centroid_y member_points
  set bounds {}
  set best_bound Inf
  foreach name $group_names cx $centroid_x cy $centroid_y {
    set bound [expr {hypot($x - $cx, $y - $cy)}]
    lappend bounds $bound
    if {$bound < $best_bound} {
      set best_bound $bound
      set first $name
    }
  }
  set best Inf
  set best_group ""
  foreach name [concat [list $first] $group_names] bound [concat [list $best_bound] $bounds] {
    if {$bound >= $best} {
      continue
    }
    set farthest 0.0
    foreach {mx my} [dict get $member_points $name] {
      set farthest [expr {max($farthest, hypot($x - $mx, $y - $my))}]
    }
    if {$farthest < $best} {
      set best $farthest
      set best_group $name
    }
  }
  return [list $best $best_group]
}

# Measure the coverage of every logic cell by the groups that no ECO touched
# The reach is a target of the base. Once an ECO has used spares it is
# reported for the whole groups that remain.
set group_names {}
foreach group [lsort -dictionary [dict keys $groups]] {
  set touched 0
  foreach member [dict get $groups $group] {
    if {[dict exists $used [lindex $member 0]]} {
      set touched 1
    }
  }
  if {!$touched} {
    lappend group_names $group
  }
}
set reach_target [expr {[dict size $used] == 0}]
set centroid_x {}
set centroid_y {}
set member_points [dict create]
foreach group $group_names {
  set points {}
  set sum_x 0.0
  set sum_y 0.0
  foreach member [dict get $groups $group] {
    lassign $member name kind x y
    lappend points $x $y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [dict get $groups $group]]
  lappend centroid_x [expr {$sum_x / $count}]
  lappend centroid_y [expr {$sum_y / $count}]
  dict set member_points $group $points
}
if {[llength $group_names] > 0 && $logic_count > 0} {
  progress "measuring coverage of $logic_count logic cells by [llength $group_names] groups"
  set coverage_start [clock milliseconds]
  set worst -1.0
  set uncovered {}
  foreach cell $logic {
    lassign $cell name x y
    lassign [nearest_group $x $y] distance group
    if {$distance > $worst} {
      set worst $distance
      set worst_text [format "%s at (%.3f, %.3f) to %s" $name $x $y $group]
    }
    if {$distance > $radius} {
      lappend uncovered [list $name $x $y $distance $group]
    }
  }
  progress [format "coverage measured in %.1f s" [expr {([clock milliseconds] - $coverage_start) / 1000.0}]]
  set coverage_text [format "worst logic cell is %.3f um from a whole group of the %d free ones, %s; %d of %d cells beyond %s um" \
    $worst [llength $group_names] $worst_text [llength $uncovered] $logic_count $radius]
  if {[llength $uncovered] > 0 && $reach_target} {
    fail $coverage_text
    set uncovered [lsort -real -decreasing -index 3 $uncovered]
    list_offenders [lmap cell $uncovered {
      format "%s at (%.3f, %.3f), %.3f um from %s" {*}$cell
    }]
  } elseif {[llength $uncovered] > 0} {
    progress "$coverage_text (reported, since an ECO used spares)"
  } else {
    progress $coverage_text
  }
} else {
  set worst_text "not measured"
  fail "coverage cannot be measured without groups and logic cells"
}

# Write the list of spares and tie cells
set rows {}
foreach spare $spares {
  lassign $spare name master_name x y
  set group [expr {[regexp {^spare_g[0-9]+} $name group] ? $group : ""}]
  set use free
  if {[dict exists $used $name]} {
    set use "used, [dict get $used $name]"
  }
  lappend rows [list $name $master_name $x $y $group $use]
}
set rows [lsort -dictionary -index 4 [lsort -dictionary -index 0 $rows]]
file mkdir [file dirname $list_file]
set file [open $list_file w]
puts $file "# Generated by scripts/spare_cells.tcl from $odb_file; do not edit"
puts $file [join {instance cell x_um y_um group use} \t]
foreach row $rows {
  lassign $row name master_name x y group use
  puts $file [format "%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $master_name $x $y $group $use]
}
close $file
progress "wrote [llength $rows] lines to $list_file"

# Summary
set worst_figure [expr {[info exists worst] && $worst >= 0 ? [format "%.3f um" $worst] : "not measured"}]
puts [format "spare_cells: summary %s: %d groups, %d spares, %.2f%% of logic cells, %d used, worst distance to a whole free group %s (reach %s um%s)" \
  $level [dict size $groups] $spare_count $logic_share [dict size $used] $worst_figure $radius \
  [expr {$reach_target ? "" : ", not a target once spares are used"}]]
if {$failures > 0} {
  puts "spare_cells: $failures failures"
  exit 1
}
puts "spare_cells: every check passed"
