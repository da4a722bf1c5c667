# Congestion crop of r12 at the incremental global route

# Collect the instances of the clock stage's database
set cts_db [odb::dbDatabase_create]
odb::read_db $cts_db build/aar_partition/4_cts.odb
set cts_names [dict create]
foreach inst [[[$cts_db getChip] getBlock] getInsts] {
  dict set cts_names [$inst getName] 1
}

read_db exp/repro_gdb4/pre_end_incremental.odb
set block [ord::get_db_block]

# Describe the net over the wrapped edges
foreach name {} {
  set net [$block findNet $name]
  puts "net $name:"
  foreach it [$net getITerms] {
    set inst [$it getInst]
    set b [$inst getBBox]
    set new [expr {[dict exists $cts_names [$inst getName]] ? "" : " (new at route stage)"}]
    puts [format "  %s/%s %s at %.2f %.2f%s" [$inst getName] [[$it getMTerm] getName] [[$inst getMaster] getName] [expr {[$b xMin]/1000.0}] [expr {[$b yMin]/1000.0}] $new]
  }
}

# Count the route stage's new cells in the crop and in the span's GCells
set crop {44.0 30.0 63.0 52.0}
lassign $crop cx0 cy0 cx1 cy1
set counts [dict create]
set new_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $cts_names [$inst getName]]} continue
  lappend new_insts $inst
  set b [$inst getBBox]
  set x [expr {[$b xMin]/1000.0}]
  set y [expr {[$b yMin]/1000.0}]
  regsub {[0-9_]+$} [$inst getName] {} prefix
  dict incr counts all,$prefix
  if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} { dict incr counts crop,$prefix }
  if {$x >= 50.7 && $x <= 56.4 && $y >= 44.5 && $y <= 46.2} { dict incr counts span,$prefix; puts "  new cell near span: [$inst getName] [[$inst getMaster] getName] $x $y" }
}
puts "new cells: $counts"

# Placement density in the span's neighbourhood (cells area / box area)
foreach box {{50.16 44.46 56.43 46.17} {44 36 63 52} {0 34.2 117.5 96.93}} {
  lassign $box bx0 by0 bx1 by1
  set area 0.0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [string match TAP* [$m getName]]} continue
    set b [$inst getBBox]
    set ix0 [expr {max([$b xMin]/1000.0, $bx0)}]; set ix1 [expr {min([$b xMax]/1000.0, $bx1)}]
    set iy0 [expr {max([$b yMin]/1000.0, $by0)}]; set iy1 [expr {min([$b yMax]/1000.0, $by1)}]
    if {$ix1 > $ix0 && $iy1 > $iy0} { set area [expr {$area + ($ix1-$ix0)*($iy1-$iy0)}] }
  }
  puts [format "density %s: %.1f%%" $box [expr {100.0*$area/(($bx1-$bx0)*($by1-$by0))}]]
}

# Power straps over the span
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach sw [$net getSWires] {
    foreach wb [$sw getWires] {
      if {[$wb isVia]} continue
      set l [[$wb getTechLayer] getName]
      if {$l ni {M4 M5 M6}} continue
      if {[$wb xMin] < 55860 && [$wb xMax] > 51300 && [$wb yMin] < 45600 && [$wb yMax] > 45030} {
        puts "strap [$net getName] $l [expr [$wb xMin]/1000.0] [expr [$wb yMin]/1000.0] [expr [$wb xMax]/1000.0] [expr [$wb yMax]/1000.0]"
      }
    }
  }
}

# Draw the crop with the new cells, the net and the wrapped edges
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Shape Types/Pins/*" visible false
gui::set_display_controls "Tracks/*" visible false
foreach inst $new_insts {
  regsub {[0-9_]+$} [$inst getName] {} prefix
  set group [expr {$prefix eq "hold" ? 0 : 1}]
  gui::highlight_inst [$inst getName] $group
}
gui::highlight_net net4253 2
gui::add_ruler 51.30 45.03 55.86 45.03
gui::add_ruler 51.30 45.60 55.86 45.60
gui::add_ruler 51.30 45.03 51.30 45.60
gui::add_ruler 55.86 45.03 55.86 45.60
gui::add_label 51.3 46.0 "M4 edges x 51.3-55.9, y 45.03-45.60: usage -1"
save_image -area $crop -resolution 0.02 exp/r12_congestion_crop.png
save_image -area {0 0 117.504 97.2} -resolution 0.1 exp/r12_congestion_full.png
puts done
