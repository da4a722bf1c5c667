# Final database

set start [clock seconds]
source flow/lib/setup.tcl
set build build/$level
proc progress {text} {
  puts "6_final: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

read_db $build/5_eco.odb

# Tie the supply pins of every cell added since the floorplan
global_connect

# Join the split bus ports
source flow/lib/ports.tcl
join_bus_ports
write_db $build/6_final.odb
progress "wrote $build/6_final.odb"
