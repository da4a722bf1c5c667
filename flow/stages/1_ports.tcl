# Synthesized netlist with bus ports

source flow/lib/setup.tcl
source flow/lib/ports.tcl
set build build/$level

# Join the ports in a database, then write the netlist from it in a second session
# A netlist written in the session that renamed the ports still splits them.
if {$::env(PHASE) eq "join"} {
  read_verilog $build/1_synth.v
  link_design $design
  join_bus_ports
  write_db $build/1_synth_ports.odb
} else {
  read_db $build/1_synth_ports.odb
  write_verilog $build/1_synth_ports.v
  puts "ports: wrote $build/1_synth_ports.v"
}
