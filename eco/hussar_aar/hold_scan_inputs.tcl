# Hold on four scan inputs

# The routed top (t24) left four scan paths under release 1.4's hold targets
# at sign-off: place_2[111] -6.8 ps, write_pointer[3] +2.2 ps and
# place_2[118] +3.0 ps at FF, and test_result[15] +14.1 ps at SS. Each path
# runs from a flop's QN or a scan buffer straight into the SI pin, so no Vt
# swap can slow it. An inverter pair from the nearest spare group goes in
# front of each SI pin.

# Put an inverter pair of a spare group between a scan input and its net
# The net's name comes from t24's layout, so the pair first checks that the
# scan input is on it there.
proc delay_scan_input {group register net} {
  eco_inverter_pair spare_$group $register SI $net ${group}_hold
}

delay_scan_input g35 {u_hub.u_stream.place_2\[111\]_reg} _00915_
delay_scan_input g22 {u_hub.u_gather.g_queue\[0\].u_queue.write_pointer\[3\]_reg} scan_hold_net_6254554
delay_scan_input g28 {u_hub.u_stream.place_2\[118\]_reg} scan_hold_net_13865315
delay_scan_input g12 {u_ring.u_core_port.test_result\[15\]_reg} _02786_

# Reroute the scan enable net of a pin that the router finds no access to
# The inverter-pair trial on this base (e11) stopped in detailed routing with
# DRT-1231 on u_hub.u_stream.place_0[111]_reg/SE, which no change touched.
eco_reroute_pin {u_hub.u_stream.place_0\[111\]_reg} SE
