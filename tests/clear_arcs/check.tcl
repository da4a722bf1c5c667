# Check of the clear-arc procedures on a small synchronizer
# CLEAR_ARCS=off leaves the arcs off, and the check must then fail; BOUND
# tightens the port's bound, and a miss must fail too.
set vts RVT
source flow/lib/kit.tcl
source scripts/lib/clear_arcs.tcl
set clear_arcs [expr {[info exists ::env(CLEAR_ARCS)] ? $::env(CLEAR_ARCS) : "on"}]

proc fail {text} {
  puts "clear_arcs_check: FAIL $text"
  exit 1
}

suppress_msg 1111
suppress_msg 1212
foreach lib [dict get $cell_libs ss RVT] {
  read_liberty $lib
}
read_verilog tests/clear_arcs/sync.v
link_design sync
read_sdc tests/clear_arcs/sync.sdc
lassign [clear_arc_pins *] active tied
set active_names [lsort [lmap pin $active {get_full_name $pin}]]
set tied_names [lsort [lmap pin $tied {get_full_name $pin}]]
if {$active_names ne {stage1_reg/RESETN stage2_reg/RESETN} || $tied_names ne {stage1_reg/SETN stage2_reg/SETN}} {
  fail "set and clear pins: active $active_names, tied $tied_names"
}
if {$clear_arcs eq "on"} {
  sta::set_preset_clr_arcs_enabled 1
}
if {[catch {clear_arc_port_path rst_n frag_ready $active} result]} {
  fail "$result (clear arcs $clear_arcs)"
}
lassign $result required arrival slack arc_pin
puts [format "clear_arcs_check: rst_n to frag_ready through %s: arrival %.1f ps, required %.1f ps, slack %.1f ps" \
  $arc_pin $arrival $required $slack]
if {$arc_pin ne "stage2_reg/RESETN"} {
  fail "the path runs through $arc_pin, not stage2_reg/RESETN"
}
if {$arrival <= 0} {
  fail "the path's arrival is $arrival ps"
}
set ends [clear_arc_ends $active max]
if {[llength $ends] != 1 || [lindex $ends 0 1] ne "frag_ready"} {
  fail "constrained ends through the clear arcs: $ends"
}
if {$slack < 0} {
  fail [format "rst_n to frag_ready misses its bound by %.1f ps" [expr {-$slack}]]
}
puts "clear_arcs_check: PASS"
