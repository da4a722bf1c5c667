# Layout picture for the records

set level $::env(LEVEL)
set stage $::env(STAGE)
set resolution $::env(RESOLUTION)
set picture $::env(PICTURE)

source flow/lib/setup.tcl
set odb build/$level/$stage.odb
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
  set odb $::env(ODB)
}
read_db $odb

# Draw the die's cells and signal wires without the supply nets
set ::env(QT_QPA_PLATFORM) offscreen
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  set area $::env(AREA)
}

# Highlight the spare groups
# Highlights need the GUI, so the script runs under openroad -gui.
set spare_count [llength [get_cells -quiet spare_*]]
if {$spare_count} {
  gui::fit
  select -type Inst -name spare_* -highlight 2
  puts "picture: $spare_count spare cells highlighted"
}
# Highlight the nets of a change over the cells alone, for a cropped picture of its area
set net_options {}
if {[info exists ::env(HIGHLIGHT_NETS)] && $::env(HIGHLIGHT_NETS) ne ""} {
  select -type Net -name $::env(HIGHLIGHT_NETS) -highlight 4
  set net_options {-display_option {Nets/Signal false} -display_option {Nets/Clock false}}
  puts "picture: nets $::env(HIGHLIGHT_NETS) highlighted"
}
save_image -resolution $resolution -area $area {*}$net_options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "picture: wrote $picture"
exit
