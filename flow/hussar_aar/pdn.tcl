# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and lower straps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0 -snap_to_grid

# Read the bump plan
source scripts/lib/bumps.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set sites [bump_sites [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set site_xs [lsort -real -unique [lmap site $sites {lindex $site 1}]]
set site_ys [lsort -real -unique [lmap site $sites {lindex $site 2}]]

# Place M8 and M9 straps in step with the bump pads
# Straps of 1.0 um and wider need 1.0 um spacing on M8 and M9, so the pitch of
# a VDD and VSS pair is 6.25 um, which divides the 50 um bump pitch. Each
# net's straps stand a quarter pitch off the pad centres, so that every pad of
# either net covers the same three straps of its own net: on M9 VDD to the west
# and VSS to the east, on M8 VSS to the south and VDD to the north. With VDD to
# the south on M8 instead, sign-off put the partitions' VDD pins 1.4 mV lower
# and their VSS pins 1.6 mV higher on run t14's database.
set strap_width 2.0
set strap_pitch 6.25
set bump_pitch [expr {[lindex $site_xs 1] - [lindex $site_xs 0]}]
if {abs($bump_pitch / $strap_pitch - round($bump_pitch / $strap_pitch)) > 1e-6} {
  error "pdn: strap pitch $strap_pitch um does not divide the bump pitch $bump_pitch um"
}
foreach layer {M8 M9} centre [list [lindex $site_ys 0] [lindex $site_xs 0]] \
    origin [list [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMin]]] first {GROUND POWER} {
  set offset [expr {fmod($centre - $strap_pitch / 4.0 - $origin, $strap_pitch)}]
  if {$offset < $strap_width / 2.0} {
    set offset [expr {$offset + $strap_pitch}]
  }
  add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
    -pitch $strap_pitch -offset [format %.4f $offset] -starts_with $first
  puts [format "pdn: %s straps %.2f um wide at a %.2f um pitch, the first %s strap centred %.4f um from the core edge" \
    $layer $strap_width $strap_pitch [expr {$first eq "POWER" ? "VDD" : "VSS"}] $offset]
}

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the cuts above M6 to the deck's rules; the default arrays stand too close.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions, joined from M8 to their M7 pins
define_pdn_grid -name partitions -macro -cells aar_partition -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078

# Tile buffers
set buffer_halo 2.0
define_pdn_grid -name buffers -macro -cells fakeram_256x128 -halo [list $buffer_halo 1.08 $buffer_halo 1.08]
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

# Hub column straps
# Add M5 and M7 straps halfway between the core's own in the hub's logic column, from the
# south edge to the tile buffers' north edge, where the stream logic is dense and far from its VDD bump.
define_pdn_grid -name column
set buffer_boxes [lsort -real -index 0 [lmap name [instances_of_master fakeram_256x128] {
  set box [[$block findInst $name] getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]
}]]
set column_x0 [lindex $buffer_boxes 0 1]
set column_x1 [lindex $buffer_boxes 1 0]
set column_top [lindex $buffer_boxes 0 2]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Keep the new straps out of the spine junction
# pdngen has no region for a core grid, so a routing obstruction over each new strap's path
# north of the buffers cuts it there, and the obstructions are removed once the grid is built.
set obstructions {}
# The buffers' grid owns M5 within their halo.
foreach {layer width spacing pitch core_offset margin} [list \
  M5 0.12 0.072 2.7 0.3 $buffer_halo \
  M7 0.544 0.32 10.8 2.0 0.0] {
  set pair [expr {2 * $width + $spacing}]
  set first [expr {ceil(($column_x0 + $margin - $core_x0 - $core_offset - $pitch / 2.0) / $pitch)}]
  set last [expr {floor(($column_x1 - $margin - $core_x0 - $core_offset - $pitch / 2.0 - $pair) / $pitch)}]
  set offset [expr {$core_offset + $pitch / 2.0 + $first * $pitch}]
  set count [expr {int($last - $first) + 1}]
  add_pdn_stripe -grid column -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset -number_of_straps $count -snap_to_grid
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$core_x0 + $offset + $i * $pitch}]
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [ord::microns_to_dbu [expr {$x - $width}]] [ord::microns_to_dbu $column_top] \
      [ord::microns_to_dbu [expr {$x + $pair}]] [ord::microns_to_dbu $core_y1]]
  }
  puts [format "pdn: %d %s strap pairs in the hub column from %.3f um" $count $layer [expr {$core_x0 + $offset}]]
}
add_pdn_connect -grid column -layers {M2 M5}
add_pdn_connect -grid column -layers {M5 M6}
add_pdn_connect -grid column -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid column -layers {M7 M8} -cut_pitch 0.078

pdngen
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
