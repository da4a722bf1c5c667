# Timing ECO on the routed database

set start [clock seconds]
source flow/lib/setup.tcl
source flow/$level/eco.tcl
set build build/$level
proc progress {text} {
  puts "5_eco: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

# Apply the swaps that the first session chose, in a session that extracts
# nothing, because extraction drops the router's patches from the database
if {$::env(PHASE) eq "apply"} {
  read_db $build/5_route.odb
  set file [open $build/5_eco_swaps.txt]
  set count 0
  while {[gets $file line] >= 0} {
    lassign $line inst_name master_name
    [[ord::get_db_block] findInst $inst_name] swapMaster [[ord::get_db] findMaster $master_name]
    incr count
  }
  close $file
  write_db $build/5_eco.odb
  progress "applied $count swaps, wrote $build/5_eco.odb"
  exit
}

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
progress "extract_parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/5_eco_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_eco_routed.spef
}
progress "timing of the routed design"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

source flow/stages/eco_swaps.tcl
source flow/lib/hold.tcl

set swaps [open $build/5_eco_swaps.txt.tmp w]

# Speed setup misses under the level's target with LVT where hold keeps its guard
set setup_swaps [swap_on_misses max $eco_setup_target _ASAP7_75t_R _ASAP7_75t_L slack_min $eco_setup_guard $eco_rounds $swaps]
progress "$setup_swaps cells swapped to LVT"

# Leave port hold to the sessions of one corner
exclude_port_hold

# Slow hold misses within 2 ps with RVT where setup keeps its guard
set hold_swaps [swap_on_misses min 2.0 _ASAP7_75t_L _ASAP7_75t_R slack_max $eco_hold_guard $eco_rounds $swaps]
progress "$hold_swaps cells swapped to RVT"

# Slow hold misses under the level's targets
foreach {corner target} $eco_hold_targets {
  set count [swap_on_misses min $target _ASAP7_75t_L _ASAP7_75t_R slack_max $eco_hold_guard $eco_rounds $swaps [list -corner $corner]]
  progress "$count cells swapped to RVT for hold under $target ps at $corner"
}

# Speed clock gates whose enable is under the setup target with LVT
# The data swaps above cannot speed an enable path that is LVT already. A
# faster gate has a shorter enable setup, but its gated clock comes earlier
# too, so a swap stands only if the worst setup slack does not fall and the
# worst hold slack stays above the lesser of its old value and 1 ps.
# The gates are listed first, since a swap leaves the found paths stale.
set gate_names {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $eco_setup_target] {
  set pin [$path_end pin]
  if {[get_property $pin lib_pin_name] ne "ENA"} continue
  lappend gate_names [get_full_name [$pin instance]]
}
set gate_swaps 0
foreach gate_name [lsort -unique $gate_names] {
  set db_inst [[ord::get_db_block] findInst [string map {\\ {}} $gate_name]]
  if {$db_inst eq "NULL"} {
    error "5_eco: no instance $gate_name"
  }
  set master [$db_inst getMaster]
  if {![string match ICG*_ASAP7_75t_R [$master getName]]} continue
  set setup_before [sta::worst_slack_cmd max]
  set hold_before [sta::worst_slack_cmd min]
  $db_inst swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_L} [$master getName]]]
  if {[sta::worst_slack_cmd max] < $setup_before || [sta::worst_slack_cmd min] < min($hold_before, 1e-12)} {
    $db_inst swapMaster $master
    continue
  }
  puts $swaps [list [$db_inst getName] [[$db_inst getMaster] getName]]
  incr gate_swaps
}
progress "$gate_swaps clock gates swapped to LVT"
close $swaps

progress "timing after the ECO"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1

file rename -force $build/5_eco_swaps.txt.tmp $build/5_eco_swaps.txt
progress "wrote $build/5_eco_swaps.txt"
