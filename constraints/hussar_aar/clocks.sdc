# Top clocks

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Crossings between core and ring
# The ring's configuration, BIST request and BIST status cross as held data
# qualified by a synchronized toggle or handshake. One core period bounds each
# path, so the data settles before the qualifier leaves its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The unrelated clocks have no common edge to check hold against
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Held configuration and BIST request into the core, bounded as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The unrelated clocks have no common edge to check hold against
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Tile buffers, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
