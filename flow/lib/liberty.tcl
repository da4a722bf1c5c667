# Liberty views

# Group the bit pins of a written timing model into buses
# write_timing_model writes every bus bit as an escaped pin of its own (in_pixel\[0\]),
# and the top's netlist, which connects whole buses, then links to nothing.
proc group_liberty_buses {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  # Split the cell into pin blocks, which start and end at four spaces of indent
  set head {}
  set tail {}
  set pins {}
  set in_cell 0
  set block {}
  foreach line $lines {
    if {!$in_cell} {
      lappend head $line
      if {[string match "  cell (*" $line]} {
        set in_cell 1
      }
    } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set block [list $line]
      set block_name $name
    } elseif {$block ne ""} {
      lappend block $line
      if {$line eq "    \}"} {
        lappend pins $block_name $block
        set block {}
      }
    } else {
      lappend tail $line
    }
  }

  # Find each bus, its width and direction
  set buses {}
  foreach {name block} $pins {
    if {[regexp {^(\w+)\\\[(\d+)\\\]$} $name -> bus bit]} {
      regexp {direction : (\w+);} [join $block \n] -> direction
      if {![dict exists $buses $bus]} {
        dict set buses $bus [list $bit $direction]
      } elseif {$bit > [lindex [dict get $buses $bus] 0]} {
        dict set buses $bus [list $bit $direction]
      }
    }
  }

  # Write the bus types ahead of the cell, then scalar pins and buses
  set out [open $path w]
  foreach line [lrange $head 0 end-1] {
    puts $out $line
  }
  dict for {bus info} $buses {
    set msb [lindex $info 0]
    puts $out "  type (${bus}_bus) \{"
    puts $out "    base_type : array;"
    puts $out "    data_type : bit;"
    puts $out "    bit_width : [expr {$msb + 1}];"
    puts $out "    bit_from : $msb;"
    puts $out "    bit_to : 0;"
    puts $out "    downto : true;"
    puts $out "  \}"
  }
  puts $out [lindex $head end]
  foreach line [lrange $tail 0 1] {
    puts $out $line
  }
  foreach {name block} $pins {
    if {![regexp {\\\[} $name]} {
      puts $out [join $block \n]
    }
  }
  dict for {bus info} $buses {
    puts $out "    bus(\"$bus\") \{"
    puts $out "      bus_type : ${bus}_bus;"
    puts $out "      direction : [lindex $info 1];"
    foreach {name block} $pins {
      if {[regexp "^${bus}\\\\\\\[(\\d+)\\\\\\\]\$" $name -> bit]} {
        puts $out "    pin(\"$bus\[$bit\]\") \{"
        puts $out [join [lrange $block 1 end] \n]
      }
    }
    puts $out "    \}"
  }
  foreach line [lrange $tail 2 end] {
    puts $out $line
  }
  close $out
}
