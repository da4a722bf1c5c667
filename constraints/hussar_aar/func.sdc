# Top functional mode

set clock_period 1000
source constraints/hussar_aar/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]

# Scan ports carry no function here, so they get the fragment port's budget
set test_port_delay 450
source constraints/hussar_aar/ports.sdc
