# Top routed ECO settings

# Hold targets by corner, in ps
# The top keeps release 1.0's sign-off hold margins (+17.5 ps at SS, +2.7 ps
# at FF), with a few picoseconds for the difference between this stage's
# extraction and sign-off's.
set eco_hold_targets {ss 20.0 ff 6.0}

# Setup target at SS, in ps
# Sign-off's extraction reads some paths slower than OpenRCX: on run t15 it
# read the fragment inputs' paths to the crossbar 5 ps slower than this stage.
# At +10 ps here, sign-off read +5.0 ps of setup at SS, and at +20 ps it read
# +14.9 ps, over release 1.0's +10.8 ps.
set eco_setup_target 20.0

# Guards of each swap
# A hold swap keeps this much setup slack through the cell at every corner,
# and a setup swap this much hold slack.
set eco_hold_guard 30.0
set eco_setup_guard 10.0
set eco_rounds 6
