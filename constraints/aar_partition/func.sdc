# Partition functional mode

set clock_period 1000
source constraints/aar_partition/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/aar_partition/ports.sdc
