# Port path timing and hold cells

# One corner a session, with the parasitics read before the constraints, as
# sign-off times them. Lists the paths from the level's fragment inputs with
# the hold cells on them, and the worst setup and hold into the stream's
# first stage at the top.

foreach name {LEVEL CORNER ODB SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_paths: FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
source flow/lib/hold.tcl
puts "port_paths: $level at $corner, $::env(ODB)"

# Read one corner's views, the database and its wires
read_corner_views $corner
read_db $::env(ODB)
apply_corner_settings
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
report_reference_registers $corner

# List the fragment inputs' paths
report_port_hold_cells $fragment_inputs $::env(REPORT)

# Time the worst fragment input and the stream's first stage
set file [open $::env(REPORT) a]
foreach {label pins} [list fragment_inputs [get_ports $fragment_inputs] \
                        stream_first_stage [get_pins -quiet -of_objects [get_cells -quiet u_hub.u_stream.place_0*] -filter "lib_pin_name == D"]] {
  if {![llength $pins]} continue
  # Read each slack before the next search, which frees the paths found
  set from_to [expr {$label eq "fragment_inputs" ? "-from" : "-to"}]
  set path_end [lindex [find_timing_paths $from_to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
  set setup_slack [format %.1f [sta::time_sta_ui [$path_end slack]]]
  set path_end [lindex [find_timing_paths $from_to $pins -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  set hold_slack [format %.1f [sta::time_sta_ui [$path_end slack]]]
  puts $file "$label at $corner: worst setup $setup_slack ps, worst hold $hold_slack ps"
  puts "port_paths: $label at $corner: worst setup $setup_slack ps, worst hold $hold_slack ps"
}
close $file
