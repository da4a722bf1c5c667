# Access points of a routed database's signal pins, stored and computed again
#
#   DB=build/hussar_aar/6_final.odb INST='u_hub.u_stream.place_0\[111\]_reg' \
#     openroad -exit -no_init -threads 2 runs/records/e10_pin_access.tcl
#
# Prints the preferred access points that the database holds for INST's
# signal pins, runs the detailed router's pin access on the whole block, then
# prints them again and counts the signal pins of standard cells that have
# none. Exits with an error when INST is missing or any pin has none.
# Written for record e10_metal_trials_1_4.

read_db $::env(DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(INST)]
if {$inst eq "NULL"} {
  error "pin_access: no instance $::env(INST) in $::env(DB)"
}

proc report_access_points {inst tag} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts "pin_access: $tag [[$iterm getMTerm] getName] ([$net getName]): [llength [$iterm getPrefAccessPoints]] preferred access points"
  }
}

report_access_points $inst stored
set_routing_layers -signal M2-M7
pin_access -verbose 1
report_access_points $inst computed

set checked 0
set missing 0
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock]} continue
  foreach iterm [$other getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    incr checked
    if {![llength [$iterm getPrefAccessPoints]]} {
      incr missing
      puts "pin_access: no access point on [$other getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "pin_access: $checked signal pins of standard cells, $missing without a preferred access point"
if {$missing} {
  error "pin_access: $missing pins without an access point"
}
