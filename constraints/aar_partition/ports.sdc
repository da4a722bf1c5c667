# Partition ports

source /opt/signoff/sdc.tcl

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Every port but cfg_clear_color and the test ports meets a register just inside, so the
# top's wires get 600 ps of each cycle and the partition keeps 400 ps.
set core [at_mean_arrival clk]

# Hub reset
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Fragment input
set fragment_inputs [get_ports {in_valid in_tile_end in_pixel* in_depth* in_coverage* in_color*}]
set_input_delay {*}$core -max 600 $fragment_inputs
set_input_delay {*}$core -min 0 $fragment_inputs
set_output_delay {*}$core -max 600 [get_ports {in_credit in_open}]
set_output_delay {*}$core -min 0 [get_ports {in_credit in_open}]

# Resolved pixels
set_output_delay {*}$core -max 600 [get_ports {px_valid px_color*}]
set_output_delay {*}$core -min 0 [get_ports {px_valid px_color*}]
set_input_delay {*}$core -max 600 [get_ports px_credit]
set_input_delay {*}$core -min 0 [get_ports px_credit]

# Configuration
set_input_delay {*}$core -max 600 [get_ports {cfg_clear_color* cfg_tolerance*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_clear_color* cfg_tolerance*}]

# Memory test
set_input_delay {*}$core -max 600 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 600 [get_ports {bist_done bist_fail*}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail*}]

# Scan and test
set_input_delay {*}$core -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 600 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
