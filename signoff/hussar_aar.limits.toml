# Tile resolver top limits
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of 15,000 cells at the top itself
cells = 30000

[limits]
# 3% at 1.25 times the power virus is 2.4% at its own power, 1.9% of which is allotted to the top
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 7.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fragment input
[[timing.port]]
name = ["frag_valid", "frag_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# stream output
[[timing.port]]
name = ["m_axis_tvalid", "m_axis_tdata*", "m_axis_tlast"]
modes = ["func"]
output_ns = [0.0, 0.40]

# register ring
[[timing.port]]
name = ["ring_in_valid", "ring_in_data*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_valid", "ring_out_data*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# throughput while accumulating and tile turnaround, from the workload run
[[goal]]
figure = "bench_accumulate_stall_cycles"
max = 0

[[goal]]
figure = "bench_turnaround_cycles"
max = 272

# four partitions at 54% utilization in a row with two channels of at most 12 um, the hub and the spine
[[goal]]
figure = "die_area_um2"
max = 64000
