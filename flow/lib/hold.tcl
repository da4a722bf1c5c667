# Hold repair helpers

# Give each scan input that shares its driver with other loads a buffer of its own
# The resizer repairs hold at the driver, and declines wherever the driver's other
# loads have little setup slack, which is the case for most flops whose output
# also feeds the next flop's scan input. With a buffer of its own the scan path
# can take hold delay alone.
proc isolate_scan_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} continue
    # Leave the spare groups' tie nets alone
    if {[$net isDoNotTouch]} continue
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins "[$inst getName]/SI"]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name scan_hold_$count -net_name scan_hold_net_$count
    incr count
  }
  puts "hold: $count scan inputs given a buffer of their own"
}

