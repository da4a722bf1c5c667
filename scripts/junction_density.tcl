# Spine junction density

# Cell area over free row area in 10 um bins of the spine over the hub
# ODB names the database. The window defaults to x 230 to 330 um from y 84 um
# up to the die's north edge, where the crossbar, the fragment pins and the
# spine's fan-out to the four partitions meet.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  error "junction_density: cannot read the database named by ODB"
}
set x_low 230.0
set x_high 330.0
set y_low 84.0
set bin 10.0
foreach name {x_low x_high y_low} {
  if {[info exists ::env([string toupper $name])]} {
    set $name $::env([string toupper $name])
  }
}
puts "junction_density: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set y_high [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Add up row area and cell area per bin
proc bin_key {x y} {
  global x_low y_low bin
  return [list [expr {int(floor(($x - $x_low) / $bin))}] [expr {int(floor(($y - $y_low) / $bin))}]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [ord::dbu_to_microns [$box yMin]]
  if {$y < $y_low} continue
  set height [ord::dbu_to_microns [$box dy]]
  set row_low [ord::dbu_to_microns [$box xMin]]
  set row_high [ord::dbu_to_microns [$box xMax]]
  for {set column 0} {$x_low + $column * $bin < $x_high} {incr column} {
    set overlap [expr {min($row_high, $x_low + ($column + 1) * $bin) - max($row_low, $x_low + $column * $bin)}]
    if {$overlap <= 0} continue
    set key [bin_key [expr {$x_low + ($column + 0.5) * $bin}] $y]
    if {![dict exists $rows $key]} {
      dict set rows $key 0.0
    }
    dict set rows $key [expr {[dict get $rows $key] + $overlap * $height}]
  }
}
set cells {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  if {$x < $x_low || $x >= $x_high || $y < $y_low} continue
  set key [bin_key $x $y]
  if {![dict exists $cells $key]} {
    dict set cells $key 0.0
  }
  dict set cells $key [expr {[dict get $cells $key] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts all
  if {[regexp {^(scan_hold|hold)} [$inst getName]]} {
    dict incr counts hold
  }
}
if {![dict size $rows]} {
  error "junction_density: no rows in the window"
}

# Report each bin, north row first
puts [format "junction_density: %d cells in x %.0f to %.0f um above y %.0f um, %d of them hold buffers" \
  [dict get $counts all] $x_low $x_high $y_low [expr {[dict exists $counts hold] ? [dict get $counts hold] : 0}]]
set keys [lsort -index 1 -integer -decreasing [lsort -index 0 -integer [dict keys $rows]]]
foreach key $keys {
  lassign $key column row
  set area [dict get $rows $key]
  set used [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0.0}]
  puts [format "junction_density: bin x %5.1f to %5.1f, y %5.1f to %5.1f: %5.1f%% of %5.1f um2" \
    [expr {$x_low + $column * $bin}] [expr {$x_low + ($column + 1) * $bin}] \
    [expr {$y_low + $row * $bin}] [expr {min($y_high, $y_low + ($row + 1) * $bin)}] \
    [expr {100.0 * $used / $area}] $area]
}
