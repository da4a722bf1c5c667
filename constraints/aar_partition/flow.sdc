# Partition constraints for the flow

set clock_period 1000
source constraints/aar_partition/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
source constraints/aar_partition/ports.sdc

# Leave scan_en and test_mode free so that repair sees the shift paths and the
# clock passes every clock gate. They switch only at the shift clock, ten core
# periods, so their setup takes ten cycles and their hold stays at the launch edge.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode}]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode}]
