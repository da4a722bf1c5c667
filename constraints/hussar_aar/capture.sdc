# Top capture mode

# Stuck-at capture at the 100 MHz test clock: scan_en is low, so every clock
# gate passes on its functional enable and the scan flops load their D pins,
# and test_mode is high, so each reset port drives its synchronous resets.
set clock_period 10000
source constraints/hussar_aar/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# Scan enable is low in capture
set_case_analysis 0 [get_ports scan_en]
# Test mode is high in capture, so the reset ports bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# The tester drives the scan and reset ports on the test clocks, with the
# ring's 4.0 ns each way
set test_port_delay 4000
set reset_port_delay 4000
source constraints/hussar_aar/ports.sdc
