# Top constraints for the flow

set clock_period 1000
source constraints/hussar_aar/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
source constraints/hussar_aar/ports.sdc

# Leave scan_en and test_mode free so that repair sees the shift paths and the
# clock passes every clock gate. The test ports switch only at the shift clock,
# ten core periods, so their setup in the core takes ten cycles.
set_multicycle_path 10 -setup -from [get_ports {scan_en test_mode scan_in*}] -to [get_clocks clk]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_ports {scan_en test_mode scan_in*}] -to [get_clocks clk]
# Scan outputs of the core's chains are sampled at the shift clock, ten core periods
set_multicycle_path 10 -setup -from [get_clocks clk] -to [get_ports scan_out*]
# Hold check of the paths above at the launch edge
set_multicycle_path 9 -hold -from [get_clocks clk] -to [get_ports scan_out*]

# Hold data slew 70 ps under the Liberty limit that sign-off judges, because
# the routed spine's long wires add slew that the placement and global-route
# estimates miss
set_max_transition 250 [current_design]
