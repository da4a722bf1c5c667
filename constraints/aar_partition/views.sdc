# Partition timing views

# The clock port has no driving cell here, because write_timing_model would add
# its delay to every arc of the views. The test ports stay free so that the views
# keep their arcs for both modes of the top.
set clock_period 1000
source constraints/aar_partition/clocks.sdc
source constraints/aar_partition/ports.sdc
