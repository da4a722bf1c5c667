# Constraints of the synchronizer test, in the form of the top's core reset
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports ready_in]
set_output_delay 500 -clock clk [get_ports frag_ready]
# rst_n into the synchronizer's reset pins and through them to the port,
# bounded to one core period; BOUND sets another bound
set bound 1000
if {[info exists ::env(BOUND)]} {
  set bound $::env(BOUND)
}
set targets [concat [get_pins {stage1_reg/RESETN stage2_reg/RESETN}] [get_ports frag_ready]]
set_max_delay $bound -ignore_clock_latency -from [get_ports rst_n] -to $targets
# The release is resynchronized, so no hold check applies
set_false_path -hold -from [get_ports rst_n] -to $targets
