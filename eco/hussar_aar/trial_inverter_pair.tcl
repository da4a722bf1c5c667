# Inverter pair on a clear color bit

# On the release 1.4 top base, net _03155_ runs from its NOR2x1 driver
# (_09911_) to the D pin of u_ring.u_core_port.cfg_clear_color[22]_reg alone,
# and spare group 9 stands 2.1 um from both. The pair leaves the function as
# it is. The net's and driver's names come from synthesis, so the trial
# checks the register's input on them first.
eco_expect_net {u_ring.u_core_port.cfg_clear_color\[22\]_reg} D _03155_

# Create the nets behind each inverter
eco_create_net trial_inverted
eco_create_net trial_restored

# Drive the first inverter from the net
eco_untie spare_g09_inv_1 A
eco_connect spare_g09_inv_1 A _03155_
eco_connect spare_g09_inv_1 Y trial_inverted

# Chain the second inverter behind it
eco_untie spare_g09_inv_2 A
eco_connect spare_g09_inv_2 A trial_inverted
eco_connect spare_g09_inv_2 Y trial_restored

# Move the register's input behind the pair
eco_move_sink {u_ring.u_core_port.cfg_clear_color\[22\]_reg} D trial_restored

# Reroute the scan enable net of a pin that the router finds no access to
# The first try on this base stopped in detailed routing with DRT-1231 on
# u_hub.u_stream.place_0[111]_reg/SE, which no edit touched.
eco_reroute_pin {u_hub.u_stream.place_0\[111\]_reg} SE
