# Partition floorplan

# Outline
# The width holds four macro pairs with their pin channels. The height is set so
# that the routed cells and macros fill 54% of the core (doc/floorplan.rst,
# "Partition outline"), 360 rows of 0.27 um.
# Inset the rows by one row height so that the outer rails lie inside the die.
set width 117.504
set height 97.2
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $width $height" \
  -core_area "0 $row_height $width [expr {$height - $row_height}]"
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Entry macros, numbered 2e + bank by name
set macro_master fakeregfile_128x64
set macros [instances_of_master $macro_master]
lassign [master_size $macro_master] macro_width macro_height
puts "floorplan: [llength $macros] $macro_master macros"
if {[llength $macros] == 0 || [llength $macros] % 2 != 0} {
  error "floorplan: [llength $macros] $macro_master macros cannot form bank pairs"
}

# Face bank 0 east and bank 1 west
if {[pins_face_west $macro_master]} {
  set bank_orient {MY R0}
} else {
  set bank_orient {R0 MY}
}

# Place the pairs in a row along the south edge
# The outer macros sit flush with the core edges so that no short row is left beside them.
# The macro bottom sits on the first multiple of the M4 pitch (48 nm) above the core edge, so its pins stay on track.
set macro_y 0.288
set pair_count [expr {[llength $macros] / 2}]
set pair_pitch [expr {$width / $pair_count}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
puts [format "floorplan: %d pairs at %.3f um, pin channel %.3f um" $pair_count $pair_pitch $channel]
for {set slot 0} {$slot < $pair_count} {incr slot} {
  foreach bank {0 1} {
    set name [lindex $macros [expr {2 * $slot + $bank}]]
    set x [expr {$slot * $pair_pitch + $bank * ($macro_width + $channel)}]
    place_macro -macro_name $name -location "$x $macro_y" -orientation [lindex $bank_orient $bank] -exact
  }
}

# Cut rows around the macros and insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 1.08

# Pin groups on the north edge, from the hub end westward
# Each group is spread evenly over its share of the edge, on M5 tracks (offset 12 nm, pitch 48 nm),
# so that the spine above sees no dense cluster of pins.
set pin_groups {
  {0.70 1.00 {in_* rst_n}}
  {0.48 0.70 {px_* clk}}
  {0.18 0.48 {cfg_*}}
  {0.08 0.18 {bist_*}}
  {0.00 0.08 {scan_*}}
}
foreach group $pin_groups {
  lassign $group west east patterns
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  set names [lsort -dictionary $names]
  set spacing [expr {($east - $west) * $width / [llength $names]}]
  set index 0
  foreach name $names {
    set x [expr {($west * $width) + ($index + 0.5) * $spacing}]
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location "$x [expr {$height - 0.048}]" -pin_size {0.024 0.096}
    incr index
  }
  puts [format "floorplan: %d pins from %.1f to %.1f um" [llength $names] [expr {$west * $width}] [expr {$east * $width}]]
}
