# Top constraints for the flow

set clock_period 1000
source constraints/hussar_aar/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# Test data ports at their functional budget, which binds harder than
# shift's 4.0 ns at ten core periods. Scan enable and test mode keep the
# shift budget and stay free, so that repair sees the shift paths and the
# clock passes every clock gate. The reset ports get capture's budget, so that
# hold is repaired on their paths through the synchronizers' selects.
set test_port_delay 450
set enable_port_delay 4000
set reset_port_delay 4000
source constraints/hussar_aar/ports.sdc

# scan_en reaches only the SE pins of the scan flops and the clock gates, in
# the partitions too, and the tester changes it only while both clocks run at
# the 100 MHz test rate, so its setup takes ten core periods.
set_multicycle_path 10 -setup -from [get_ports scan_en] -to [get_clocks clk]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_ports scan_en] -to [get_clocks clk]
# test_mode reaches only the selects of the two reset synchronizers, and the
# tester changes it only while both reset ports are low, at the test rate, so
# its setup takes ten core periods.
set_multicycle_path 10 -setup -from [get_ports test_mode] -to [get_clocks clk]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_ports test_mode] -to [get_clocks clk]
# In capture the core reset is timed at the 100 MHz test clock, ten core periods
set_multicycle_path 10 -setup -from [get_ports rst_n] -to [get_clocks clk]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_ports rst_n] -to [get_clocks clk]

# Hold data slew 70 ps under the Liberty limit that sign-off judges, because
# the routed spine's long wires add slew that the placement and global-route
# estimates miss
set_max_transition 250 [current_design]
