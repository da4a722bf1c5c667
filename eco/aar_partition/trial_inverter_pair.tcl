# Inverter pair on a resolve color bit

# On the release 1.4 partition base, u_resolve_unit.capture_color[77] is a
# two-pin net from its INVx1 driver to the D pin of
# u_resolve_unit.order_color[77]_reg, 0.5 um apart, and spare group 37 stands
# 3.4 um from both. The pair leaves the function as it is. The driver's name
# comes from synthesis, so the trial checks the register's input first.
eco_expect_net {u_resolve_unit.order_color\[77\]_reg} D {u_resolve_unit.capture_color\[77\]}

# Create the nets behind each inverter
eco_create_net trial_inverted
eco_create_net trial_restored

# Drive the first inverter from the net
eco_untie spare_g37_inv_1 A
eco_connect spare_g37_inv_1 A {u_resolve_unit.capture_color\[77\]}
eco_connect spare_g37_inv_1 Y trial_inverted

# Chain the second inverter behind it
eco_untie spare_g37_inv_2 A
eco_connect spare_g37_inv_2 A trial_inverted
eco_connect spare_g37_inv_2 Y trial_restored

# Move the register's input behind the pair
eco_move_sink {u_resolve_unit.order_color\[77\]_reg} D trial_restored
