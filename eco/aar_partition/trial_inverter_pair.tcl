# Inverter pair on a BIST net

# The net runs from an AND2 to the D pin of u_bist.pending_bit_reg, with
# hundreds of picoseconds of setup slack and no hold concern, and both cells
# lie within 10 um of spare group 31. The pair leaves the function as it is.

# Create the nets behind each inverter
eco_create_net trial_inverted
eco_create_net trial_restored

# Drive the first inverter from the net
eco_untie spare_g31_inv_1 A
eco_connect spare_g31_inv_1 A u_bist.write_value
eco_connect spare_g31_inv_1 Y trial_inverted

# Chain the second inverter behind it
eco_untie spare_g31_inv_2 A
eco_connect spare_g31_inv_2 A trial_inverted
eco_connect spare_g31_inv_2 Y trial_restored

# Move the register's input behind the pair
eco_move_sink u_bist.pending_bit_reg D trial_restored
