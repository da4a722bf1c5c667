# Layout picture for the records

set level $::env(LEVEL)
set stage $::env(STAGE)
set resolution $::env(RESOLUTION)
set picture $::env(PICTURE)

source flow/lib/setup.tcl
read_db build/$level/$stage.odb

# Draw the cells and signal wires without the supply nets
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
puts "picture: wrote $picture"
