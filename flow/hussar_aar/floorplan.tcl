# Top floorplan

# Block row: P0, P1, hub, P2, P3 below the spine
set partition_master aar_partition
lassign [master_size $partition_master] partition_width partition_height
set pair_gap 10.0
set hub_gap 4.0
set hub_width 62.0
set spine_height 16.2
set row_height 0.27

# Partition positions west to east
# The eastern two are mirrored so that every partition has its in_* pins next to the hub.
# A copy's M5 pins must stay on the top's M5 tracks (offset 12 nm, pitch 48 nm), so x is snapped to that grid.
set hub_x [expr {2 * $partition_width + $pair_gap + $hub_gap}]
set partition_orient {R0 R0 MY MY}
set partition_x {}
foreach nominal_x [list \
    0.0 \
    [expr {$partition_width + $pair_gap}] \
    [expr {$hub_x + $hub_width + $hub_gap}] \
    [expr {$hub_x + $hub_width + $hub_gap + $partition_width + $pair_gap}]] \
  orient $partition_orient {
  if {$orient eq "R0"} {
    lappend partition_x [expr {round($nominal_x / 0.048) * 0.048}]
  } else {
    lappend partition_x [expr {round(($nominal_x + $partition_width - 0.024) / 0.048) * 0.048 + 0.024 - $partition_width}]
  }
}

# Outline
# The width is rounded up to whole sites past P3. Inset the rows by one row height so that the outer rails lie inside the die.
set site_width 0.054
set width [expr {ceil(([lindex $partition_x end] + $partition_width) / $site_width - 1e-6) * $site_width}]
set height [expr {$partition_height + $spine_height + 2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area "0 0 $width $height" \
  -core_area "0 $row_height $width [expr {$height - $row_height}]"
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $width $height]

# Place the partitions
set partitions [instances_of_master $partition_master]
if {[llength $partitions] != 4} {
  error "floorplan: expected 4 $partition_master instances, found [llength $partitions]"
}
foreach name $partitions x $partition_x orient $partition_orient {
  place_macro -macro_name $name -location "$x $row_height" -orientation $orient -exact
}

# Tile buffers against the hub's sides, pins facing the central channel
set buffer_master fakeram_256x128
set buffers [instances_of_master $buffer_master]
lassign [master_size $buffer_master] buffer_width buffer_height
if {[llength $buffers] != 2} {
  error "floorplan: expected 2 $buffer_master instances, found [llength $buffers]"
}
if {[pins_face_west $buffer_master]} {
  set buffer_orient {MY R0}
} else {
  set buffer_orient {R0 MY}
}
# The buffers stand on the first multiple of the M4 pitch inside the core, so their pins stay on track.
set buffer_y 0.288
set channel_x0 [expr {$hub_x + $buffer_width}]
set channel_x1 [expr {$hub_x + $hub_width - $buffer_width}]
place_macro -macro_name [lindex $buffers 0] -location "$hub_x $buffer_y" -orientation [lindex $buffer_orient 0] -exact
place_macro -macro_name [lindex $buffers 1] -location "$channel_x1 $buffer_y" -orientation [lindex $buffer_orient 1] -exact
puts [format "floorplan: hub %.3f to %.3f um, logic channel %.3f um wide" $hub_x [expr {$hub_x + $hub_width}] [expr {$channel_x1 - $channel_x0}]]

# Cut rows around the blocks and insert taps
# A 2 um halo removes the rows of the 4 um gaps beside the hub, which would hold nothing but taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 1.08

# Fragment input over the hub, stream output between the tile buffers, ring and test on the west end of the spine
set spine_y [expr {$partition_height + $row_height + 1.08}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" $hub_x [expr {$hub_x + $hub_width}]] \
  -pin_names [get_ports {frag_* clk rst_n}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $channel_x0 $channel_x1] \
  -pin_names [get_ports m_axis_*]
set_io_pin_constraint -region [format "left:%.3f-%.3f" $spine_y $height] \
  -pin_names [get_ports {ring_* scan_en scan_in[16] scan_in[17] scan_in[18] scan_in[19]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19] test_mode}]

# Each partition's chains on the north edge over the partition's own scan pins
# From the west end these ports would cross up to 500 um of spine to reach the
# eastern partitions, which no 450 ps budget allows.
foreach name $partitions {
  if {![regexp {_([0-9]+)$} $name -> index]} {
    error "floorplan: no index in partition name $name"
  }
  set pin_xs {}
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {![string match scan_* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend pin_xs [ord::dbu_to_microns $x]
  }
  set low [expr {max(0.0, [tcl::mathfunc::min {*}$pin_xs] - 2.0)}]
  set high [expr {min($width, [tcl::mathfunc::max {*}$pin_xs] + 2.0)}]
  set bits {}
  for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
    lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $low $high] -pin_names [get_ports $bits]
  puts [format "floorplan: %s chains on the north edge from %.1f to %.1f um" $name $low $high]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
