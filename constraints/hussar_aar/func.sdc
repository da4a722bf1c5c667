# Top functional mode

set clock_period 1000
source constraints/hussar_aar/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation
set_case_analysis 0 [get_ports test_mode]

source constraints/hussar_aar/ports.sdc

# Scan data moves only at the 100 MHz shift clock, ten core periods, even
# though the scan ports still reach the flops' SI pins in this mode
set_multicycle_path 10 -setup -from [get_ports scan_in*] -to [get_clocks clk]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_ports scan_in*] -to [get_clocks clk]
# Scan outputs of the core's chains are sampled at the shift clock, ten core periods
set_multicycle_path 10 -setup -from [get_clocks clk] -to [get_ports scan_out*]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_clocks clk] -to [get_ports scan_out*]
