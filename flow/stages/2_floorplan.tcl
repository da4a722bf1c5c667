# Floorplan stage

set start [clock seconds]
source flow/lib/setup.tcl
source flow/lib/macros.tcl
set build build/$level
puts "2_floorplan: $design"

# Netlist and constraints
read_verilog $build/1_synth.v
link_design $design
read_sdc $flow_sdc

# Outline, macros, taps and pins
source flow/$level/floorplan.tcl

# Power grid
source flow/$level/pdn.tcl

# Check the grid and report the area
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area

write_db $build/2_floorplan.odb
puts "2_floorplan: wrote $build/2_floorplan.odb ([expr {[clock seconds] - $start}] s)"
