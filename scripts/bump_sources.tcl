# Power sources of the top under its bumps

source scripts/lib/bumps.tcl
set odb_path build/hussar_aar/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_path $::env(ODB)
}
set output signoff/hussar_aar_sources.toml
if {[info exists ::env(OUTPUT)]} {
  set output $::env(OUTPUT)
}
puts "bump_sources: reading $odb_path"
read_db $odb_path
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M9]

# Feed points on each net's M9 straps under each pad
# Sign-off feeds each point over a 2 um square, so points 2 um apart along the
# strap's centre line cover its whole run under the pad, which the bump
# contacts over its full footprint.
set half [expr {$bump_pad_size / 2.0}]
set offsets {}
for {set offset [expr {1.0 - $half}]} {$offset < $half} {set offset [expr {$offset + 2.0}]} {
  lappend offsets $offset
}
set points {VDD {} VSS {}}
foreach site [bump_sites [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] {
  lassign $site net_name x y
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bump_sources: no net $net_name"
  }
  set found 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
      set x_low [ord::dbu_to_microns [$wire xMin]]
      set x_high [ord::dbu_to_microns [$wire xMax]]
      set y_low [ord::dbu_to_microns [$wire yMin]]
      set y_high [ord::dbu_to_microns [$wire yMax]]
      set centre [expr {($x_low + $x_high) / 2.0}]
      if {$centre < $x - $half || $centre > $x + $half} continue
      foreach offset $offsets {
        set point_y [expr {$y + $offset}]
        if {$point_y < $y_low || $point_y > $y_high} continue
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $centre $point_y]
        incr found
      }
    }
  }
  if {$found == 0} {
    error "bump_sources: no $net_name strap on M9 under the bump at $x, $y"
  }
  puts [format "bump_sources: %s bump at %.3f, %.3f feeds %d points" $net_name $x $y $found]
}

# Write the sources for the sign-off configuration
set file [open $output w]
puts $file "# Bump feed points of the top, written by scripts/bump_sources.tcl (make signoff/hussar_aar_sources.toml) from the top's power grid"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  puts $file "sources.$net_name = \[\n  [join [dict get $points $net_name] ",\n  "],\n\]"
}
close $file
puts "bump_sources: wrote $output"
