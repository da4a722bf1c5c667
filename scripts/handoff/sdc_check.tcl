# Check a resolved constraint file against the mode as read

set start [clock seconds]
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source scripts/handoff/views.tcl

# Read the session's settings after the level's, which set variables of their own
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set build $::env(BUILD)
set resolved_sdc $::env(RESOLVED_SDC)
set read_sdc_file $::env(READ_SDC)
set written_sdc $::env(WRITTEN_SDC)

proc stop {text} {
  puts "handoff sdc: $::level [file tail $::resolved_sdc]: FAIL $text"
  exit 1
}

# Read the views and the netlist
foreach path [concat [level_view_files $corner $build] [list $netlist $resolved_sdc $read_sdc_file]] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
read_level_views $corner $build
if {[catch {link_final_netlist $level $netlist} message]} {
  stop $message
}

# Read the resolved file alone, with clocks propagated as in the timing session
# The sign-off helper is not sourced, so a call left to it fails here.
sta::redirect_string_begin
set status [catch {read_sdc $resolved_sdc} result]
set text [sta::redirect_string_end]
if {$status} {
  stop "read_sdc: $result"
}
set complaints [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
if {[llength $complaints]} {
  stop "[llength $complaints] complaints reading it, first: [lindex $complaints 0]"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $written_sdc

# Compare the two as written by the timer
set file [open $read_sdc_file]
set expected [read $file]
close $file
set file [open $written_sdc]
set found [read $file]
close $file
if {$expected ne $found} {
  set expected_lines [split $expected \n]
  set found_lines [split $found \n]
  for {set index 0} {$index < max([llength $expected_lines], [llength $found_lines])} {incr index} {
    if {[lindex $expected_lines $index] ne [lindex $found_lines $index]} {
      break
    }
  }
  stop "differs from the mode as read at line [expr {$index + 1}]: [lindex $found_lines $index] (expected [lindex $expected_lines $index])"
}
puts "handoff sdc: $level [file tail $resolved_sdc]: same constraints as the mode read with the sign-off helper ([expr {[clock seconds] - $start}] s)"
