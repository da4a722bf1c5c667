Top t2: setup repair stopped on an unstitched exception
=======================================================

When setup repair was added to placement, the top's run stopped::

    final | 0 | 1 | 1 | 0 | 0 | +0.0% | -3160.784 | -103960.9 | -3160.8 | 1 | scan_out\[19\]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR RSZ-0025] max utilization reached.

The ring domain's chain ends on ``scan_out[19]``, which is timed against
``clk``. The SDC bounds that crossing with a ``set_max_delay`` only once
scan flops exist, because on the synthesized netlist it would match no
path. The placement stage read the SDC before the scan flops were swapped
in, so the crossing was timed as a 1 ns path from ``ring_clk``. The
utilization cap of 70% then stopped the repair, because the top counts its
partitions as placed area (79%).

The placement stage now reads the SDC again after stitching, and the repair
has no utilization cap. Run t3 placed the top at +42.9 ps with no overflow.
