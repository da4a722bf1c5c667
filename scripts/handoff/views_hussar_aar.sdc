# Top timing views

# The clock ports have no driving cell here, because write_timing_model would
# add its delay to every arc of the views. The test ports stay free so that the
# views keep their arcs for every mode.
set clock_period 1000
source constraints/hussar_aar/clocks.sdc
source constraints/hussar_aar/ports.sdc
