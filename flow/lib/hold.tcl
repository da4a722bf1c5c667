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


# Leave port paths out of a session's hold repair
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose as they are read. With both corners loaded that
# is one register for both, and on run t19 it lay 58 ps earlier at SS than the
# one that sign-off, with SS alone, chooses. Port paths therefore get their
# hold repair in sessions of one corner (flow/stages/port_hold.tcl).
proc exclude_port_hold {} {
  set data_inputs [all_inputs -no_clocks]
  set_false_path -hold -from $data_inputs
  set_false_path -hold -to [all_outputs]
  puts "hold: [llength $data_inputs] inputs and [llength [all_outputs]] outputs left to the sessions of one corner"
}

# Keep only port paths in a session's hold repair
proc only_port_hold {} {
  set_false_path -hold -from [all_registers -clock_pins] -to [all_registers -data_pins]
}

# Name each clock's reference register in this session
proc report_reference_registers {corner} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[catch {at_mean_arrival $name} words]} continue
    set pin [lindex $words end]
    if {[llength $words] > 2} {
      set pin [get_full_name $pin]
    }
    puts "hold: reference register of $name at $corner: $pin"
  }
}

# Instance names of the block
proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# List the paths from some inputs to their registers with the hold cells on them
# A hold cell is a kit hold buffer or a cell that a hold repair named.
proc report_port_hold_cells {patterns path} {
  set file [open $path w]
  puts $file [format "%-24s %-48s %8s %s" input endpoint "hold ps" "cells on the path"]
  set ports 0
  set carrying 0
  foreach port [get_ports $patterns] {
    incr ports
    foreach path_end [find_timing_paths -from $port -path_delay min -group_path_count 100 -endpoint_path_count 1] {
      set cells {}
      set holds 0
      foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set inst [$pin instance]
        set master [get_name [$inst liberty_cell]]
        lappend cells "[get_full_name $inst]:$master"
        if {[string match HB* $master] || [string match hold* [get_full_name $inst]]} {
          incr holds
        }
      }
      if {$holds} {
        incr carrying
      }
      puts $file [format "%-24s %-48s %8.1f %s" [get_full_name $port] [get_full_name [$path_end pin]] \
        [sta::time_sta_ui [$path_end slack]] [join [lreverse $cells] " "]]
    }
  }
  close $file
  puts "hold: $carrying paths from $ports inputs ($patterns) carry hold cells, listed in $path"
}
