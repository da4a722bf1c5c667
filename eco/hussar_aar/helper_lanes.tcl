# Helper lanes at coverage 0

# From release 1.3 a fragment lane whose coverage is 33 to 63 passes on
# coverage 0, where release 1.2 passed on 32. On the 1.2 top, bits 0 to 4 of
# each partition's in_coverage already come out 0 for such a lane. Bit 5 is
# the OR, over the lane that the partition picks, of the lane's coverage bit
# 5, which one OA222 or OAI21 pin of each partition's cone reads inverted from
# the QN pin of main_beat[72*lane+41]_reg. Each lane's four pins move to a net
# that is low only for a coverage of exactly 32, built by one spare group
# beside the lane's coverage registers (q is a register's QN):
#
#   full_n = ~(~q5 & q4 & q3 & q2 & q1 & q0)
#
# The 1.3 synthesis of the crossbar builds the same term (an AND4 and an AND3
# of the six register outputs) into every partition's bit 5.

# Lane, spare group and the four cone pins that read the lane's bit 5
# Lanes 0 and 1 take groups 34 and 45, south of the clock root's trunk along
# the north edge. With groups 35 and 42 under that trunk, their new wires
# added 0.22 fF to the net clk, and setup at SS fell by 0.025 ps at sign-off
# and by 0.1 ps flat.
set lanes {
  0 spare_g34 {_13508_ C2 _13722_ C2 _13500_ C2 _13763_ C2}
  1 spare_g45 {_13508_ B2 _13722_ B2 _13500_ B2 _13763_ B2}
  2 spare_g39 {_13508_ A1 _13722_ A1 _13501_ A1 _13763_ A1}
  3 spare_g29 {_13509_ A1 _13723_ A1 _13500_ A1 _13764_ A1}
}

proc coverage_qn {lane bit} {
  set register "u_hub.u_crossbar.main_beat\\\[[expr {72 * $lane + 36 + $bit}]\\\]_reg"
  set net [[eco_pin $register QN] getNet]
  if {$net eq "NULL"} {
    eco_error "$register/QN is on no net"
  }
  return [$net getName]
}

foreach {lane group pins} $lanes {
  for {set bit 0} {$bit < 6} {incr bit} {
    set q$bit [coverage_qn $lane $bit]
  }

  # Check the cone pins against the lane's bit 5
  foreach {inst pin} $pins {
    set net [[eco_pin $inst $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $q5} {
      eco_error "$inst/$pin is not on lane $lane's coverage bit 5 ($q5)"
    }
  }

  # Create the lane's nets
  set prefix u_hub.u_crossbar.helper_lane$lane
  foreach name {low01_n low23_n low0123 low_n full full_n} {
    eco_create_net ${prefix}_$name
  }

  # Decode a coverage of 32
  foreach {cell a b y} [list nand2_1 $q0 $q1 low01_n nand2_2 $q2 $q3 low23_n] {
    eco_untie ${group}_$cell A
    eco_untie ${group}_$cell B
    eco_connect ${group}_$cell A $a
    eco_connect ${group}_$cell B $b
    eco_connect ${group}_$cell Y ${prefix}_$y
  }
  eco_untie ${group}_nor2_1 A
  eco_untie ${group}_nor2_1 B
  eco_connect ${group}_nor2_1 A ${prefix}_low01_n
  eco_connect ${group}_nor2_1 B ${prefix}_low23_n
  eco_connect ${group}_nor2_1 Y ${prefix}_low0123

  # Use the AOI21 as a NAND2, its B input left on the tie net
  eco_untie ${group}_aoi21_1 A1
  eco_untie ${group}_aoi21_1 A2
  eco_connect ${group}_aoi21_1 A1 $q4
  eco_connect ${group}_aoi21_1 A2 ${prefix}_low0123
  eco_connect ${group}_aoi21_1 Y ${prefix}_low_n

  eco_untie ${group}_nor2_2 A
  eco_untie ${group}_nor2_2 B
  eco_connect ${group}_nor2_2 A $q5
  eco_connect ${group}_nor2_2 B ${prefix}_low_n
  eco_connect ${group}_nor2_2 Y ${prefix}_full

  eco_untie ${group}_inv_1 A
  eco_connect ${group}_inv_1 A ${prefix}_full
  eco_connect ${group}_inv_1 Y ${prefix}_full_n

  # Move the cone pins to the new term
  foreach {inst pin} $pins {
    eco_move_sink $inst $pin ${prefix}_full_n
  }
}

# Reroute the scan enable of one gather register
# In trial runs the router stopped on its SE pin (DRT-1231) in iteration 0,
# though the change does not touch it. Rerouted, the net routes clean.
eco_reroute_pin {u_hub.u_gather.g_queue\[3\].u_queue.entry\[6\]\[4\]_reg} SE
