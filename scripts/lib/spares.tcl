# Spare flop queries

# Tell whether a flop is an isolated spare
# Every input is on a net that one tie cell alone drives, and every output is open.
proc isolated_spare {flop} {
  foreach pin [get_pins -of_objects $flop] {
    # An open pin gives the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
      set net ""
    }
    set direction [get_property $pin direction]
    if {$direction eq "internal"} {
      continue
    }
    if {$direction eq "output"} {
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        return 0
      }
      continue
    }
    if {$direction ne "input" || $net eq "" || [llength [get_ports -quiet -of_objects $net]]} {
      return 0
    }
    set ties 0
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_hierarchical]} {
        return 0
      }
      if {[get_property $other direction] eq "input"} {
        continue
      }
      if {[get_property $other direction] ne "output" || ![string match TIE* [get_property [get_cells -of_objects $other] ref_name]]} {
        return 0
      }
      incr ties
    }
    if {$ties != 1} {
      return 0
    }
  }
  return 1
}
