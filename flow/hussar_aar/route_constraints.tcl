# Top routing-stage constraints

# Repair the stream's first stage for hold with 30 ps more
# The stream's registers stand at the south end of the hub's column, the far
# end of the tree, where the routed clock comes later than the global route
# estimates. On run t19, hold at FF into u_hub.u_stream.place_0, from
# m_axis_tready and from the stream's own registers, was repaired to the
# 15 ps margin at the third global route and read -13.5 ps once routed, on
# 65 endpoints. A pin uncertainty replaces the clock's 8 ps, so 38 ps is the
# total, and it holds only in this stage.
set stream_clock_pins [get_pins -of_objects [get_cells u_hub.u_stream.place_0*] -filter "lib_pin_name == CLK"]
if {![llength $stream_clock_pins]} {
  error "5_route: no clock pins of u_hub.u_stream.place_0"
}
set_clock_uncertainty -hold 38 $stream_clock_pins
