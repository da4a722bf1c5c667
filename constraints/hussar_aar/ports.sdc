# Top ports

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Bound of the reset ports' asynchronous paths
# Where a mode also times the reset ports against their clocks, the bound
# counts their input delay too.
set reset_bound 1000
if {[info exists reset_port_delay]} {
  set reset_bound [expr {$reset_port_delay + 1000}]
}

# Core reset
# rst_n asserts asynchronously and is released through the core reset
# synchronizer, whose own flop gates frag_ready and m_axis_tvalid. These
# asynchronous paths, into the synchronizer's reset pins and, where the reset
# port is asynchronous, through them to the two ports, are bounded to one core
# period, the ports' output budgets included. The paths to the ports run
# through the flop's clear arc, which OpenSTA leaves off unless asked, so
# sign-off times only the reset pins, and the project's flat timing and the
# routed ECO time the ports with the arcs on. Where a mode times the reset
# port against its clock (reset_port_delay), the tester holds it still in
# capture, and the ports keep their own budgets.
set core_reset_targets [get_pins -of_objects [get_cells {u_core_reset.stage1_reg u_core_reset.stage2_reg}] \
  -filter "lib_pin_name == RESETN"]
if {![info exists reset_port_delay]} {
  set core_reset_targets [concat $core_reset_targets [get_ports {frag_ready m_axis_tvalid}]]
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_targets
# The release is resynchronized, so no hold check applies
set_false_path -hold -from [get_ports rst_n] -to $core_reset_targets

# Fragment input
set_input_delay {*}$core -max 450 [get_ports {frag_valid frag_data*}]
set_input_delay {*}$core -min 0 [get_ports {frag_valid frag_data*}]
set_output_delay {*}$core -max 500 [get_ports frag_ready]
set_output_delay {*}$core -min 0 [get_ports frag_ready]

# Stream output
set_output_delay {*}$core -max 400 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# Register ring
# ring_rst_n asserts asynchronously and is released through the ring reset
# synchronizer, so its wire into the synchronizer's reset pins is bounded to
# one core period. The synchronizer's own flop gates ring_out_valid, a path
# through its clear arc alone, which no timer with the arcs off finds, so its
# bound is set and timed in the project's flat timing, not here.
set ring_reset_targets [get_pins -of_objects \
  [get_cells {u_ring.u_ring_reset_sync.stage1_reg u_ring.u_ring_reset_sync.stage2_reg}] -filter "lib_pin_name == RESETN"]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_targets
# The release is resynchronized, so no hold check applies
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_targets
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan and test
# The tester drives and samples these ports on the 100 MHz shift clock, so in
# shift they get the ring's 4.0 ns each way. In func they are held to the
# fragment port's budget instead, which the mode file sets. The flow keeps
# scan enable and test mode at the shift budget, since func holds them still.
if {![info exists test_port_delay]} {
  set test_port_delay 4000
}
if {![info exists enable_port_delay]} {
  set enable_port_delay $test_port_delay
}
set enable_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $enable_port_delay $enable_inputs
set_input_delay {*}$core -min 0 $enable_inputs

set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core -max $test_port_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max $test_port_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]

# The ring's flops shift on ring_clk in the last chain, scan_in[19] to
# scan_out[19], since the stitching gives each clock its own chains in the
# order of the clocks' names
set_input_delay {*}$ring -max $test_port_delay [get_ports {scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max $test_port_delay [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[19]}]

# Scan enable and test mode also reach the ring's flops and clock gates, a
# crossing that counts the input delay. The tester changes both only while
# the clocks run at the 100 MHz test rate, so they are bounded by the input
# delay and 5 ns, which leaves 1 ns of the ring clock's period.
set_max_delay [expr {$enable_port_delay + 5000}] -ignore_clock_latency -from $enable_inputs -to [get_clocks ring_clk]

# Reset ports in test mode
# With test_mode high each reset port drives its synchronous resets through the
# synchronizer's select, so in capture, and in the flow, it is timed against
# its own clock like the scan inputs, hold included. The tester changes the
# reset ports only while scan_en is high.
if {[info exists reset_port_delay]} {
  set_input_delay {*}$core -max $reset_port_delay [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$ring -max $reset_port_delay [get_ports ring_rst_n]
  set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
}
