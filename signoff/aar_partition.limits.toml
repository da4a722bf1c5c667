# Resolve partition limits
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of 24,000 cells
cells = 48000

[limits]
# 3% at 1.25 times the power virus is 2.4% at its own power, 0.5% of which is allotted inside the partition
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.0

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

# outline at the 54% utilization of the frozen RTL (about 6,120 um2 of cells and macros routed), with 1% for late buffers
[[goal]]
figure = "die_area_um2"
max = 11450
