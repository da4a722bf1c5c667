# Partition capture mode

# Stuck-at capture at the 100 MHz test clock: scan_en is low, so every clock
# gate passes on its functional enable and the scan flops load their D pins.
set clock_period 10000
source constraints/aar_partition/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# Scan enable is low in capture
set_case_analysis 0 [get_ports scan_en]

source constraints/aar_partition/ports.sdc
