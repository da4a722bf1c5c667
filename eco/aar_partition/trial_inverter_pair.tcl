# Inverter pair on a resolve color bit

# On the release 1.2 partition base, u_resolve_unit.capture_color[77] is a
# two-pin net that runs 18.4 um straight up from its INVx1 driver (_21335_)
# to the D pin of u_resolve_unit.order_color[77]_reg. Spare group 13 stands
# beside the middle of that run, so its two inverters lie within 11.3 um of
# both pins and the pair adds about 0.5 um of path. With the base's
# extracted parasitics the register has 732 ps of setup slack at SS, and 140
# and 66 ps of hold slack at SS and FF. The pair leaves the function as it
# is. The driver's name comes from synthesis, so check it on another base.

# Create the nets behind each inverter
eco_create_net trial_inverted
eco_create_net trial_restored

# Drive the first inverter from the net
eco_untie spare_g13_inv_1 A
eco_connect spare_g13_inv_1 A {u_resolve_unit.capture_color\[77\]}
eco_connect spare_g13_inv_1 Y trial_inverted

# Chain the second inverter behind it
eco_untie spare_g13_inv_2 A
eco_connect spare_g13_inv_2 A trial_inverted
eco_connect spare_g13_inv_2 Y trial_restored

# Move the register's input behind the pair
eco_move_sink {u_resolve_unit.order_color\[77\]_reg} D trial_restored
