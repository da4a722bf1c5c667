# Partition constraints for the flow

set clock_period 1000
source constraints/aar_partition/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
source constraints/aar_partition/ports.sdc

# Leave scan_en free so that repair sees the shift paths and the clock passes
# every clock gate. scan_en reaches only the SE pins of the scan flops and the
# clock gates, and the tester changes it only while the clock runs at the
# 100 MHz test rate, in shift and capture, so its setup takes ten core periods
# and its hold stays at the launch edge.
set_multicycle_path 10 -setup -from [get_ports scan_en]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_ports scan_en]
