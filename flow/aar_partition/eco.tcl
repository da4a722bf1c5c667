# Partition routed ECO settings

# Hold targets by corner, in ps
# Flat timing's worst hold path at FF lies inside a partition. On run r5, with
# no partition target, it read +1.8 ps alone and +2.9 ps flat, under release
# 1.0's flat +3.1 ps. With +6 ps at FF here, r5's routed database read +3.7 ps
# at FF in this stage, and setup at SS fell from +13.7 to +11.8 ps.
set eco_hold_targets {ff 6.0}

# Setup target at SS, in ps
# Flat timing's worst setup path at SS lies inside a partition too (r5: +13.7
# ps alone and flat). The target keeps it over release 1.0's flat +11.0 ps,
# after the hold swaps above and with room for the partition's placement,
# which does not repeat exactly from one build to the next.
set eco_setup_target 14.0

# Guards of each swap
# A hold swap keeps this much setup slack through the cell at every corner,
# and a setup swap this much hold slack.
set eco_hold_guard 30.0
set eco_setup_guard 10.0
set eco_rounds 6
