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

# Give the outputs of the top's own chains 60 ps more in the flow
# Their chains end wherever placement leaves the last flop, up to 250 um from
# the port, and on run t10 the routed wire of two of them read 35 ps slower
# than the global-route estimate that repair had met.
set_output_delay {*}$core -max [expr {$test_port_delay + 60}] [get_ports {scan_out[16] scan_out[17] scan_out[18]}]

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

# Setup margin for the partition views
# The views' setup arcs carry the partition's derates and the pin's edge, and
# read up to 9 ps optimistic against flat timing on the 20 worst boundary
# paths (record v2), so repair gets 10 ps more on the partitions' clock pins.
# A pin uncertainty replaces the clock's, so this is the total.
set partition_clock_pins [get_pins -quiet u_partition_*/clk]
if {[llength $partition_clock_pins]} {
  set_clock_uncertainty -setup 40 $partition_clock_pins
}
