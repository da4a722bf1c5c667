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

# Boundary margins for the partition views
# The views' check arcs carry no on-chip variation and assume a BUFx4 edge at
# the pin, and their clock-to-output comes from the late path alone, so flat
# timing read the boundary paths up to 60 ps worse in setup and 22 ps and 16 ps
# worse in hold than the views did. Repair works to these totals, and the
# sign-off modes keep 30 ps and 8 ps, with flat timing as the judge.
set partition_clock_pins [get_pins -quiet u_partition_*/clk]
if {[llength $partition_clock_pins]} {
  set_clock_uncertainty -setup 90 $partition_clock_pins
  set_clock_uncertainty -hold 30 $partition_clock_pins
  set partition_outputs [get_pins -of_objects [get_cells u_partition_*] -filter "direction == output"]
  set hub_clock_pins {}
  foreach path [find_timing_paths -through $partition_outputs -path_delay min \
      -group_path_count 100000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint direction] ne "input"} continue
    lappend hub_clock_pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter is_register_clock]
  }
  if {[llength $hub_clock_pins]} {
    set_clock_uncertainty -hold 24 [lsort -unique $hub_clock_pins]
  }
}
