# Clock tree helpers

# Disconnect the clock pins of every macro and hardened block
# The tree builder gives such pins a tree of their own, which arrives well
# before the registers' tree, and delays the registers' tree to a hardened
# block's insertion delay. Hung on the register tree after the build, the
# macros are clocked with the flops next to them. Returns {instance pin net}.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: detached [llength $detached] macro clock pins"
  return $detached
}

# Give each detached pin a buffer of its own beside the nearest leaf of its tree
# A leaf is a tree buffer whose output drives register clock pins of the same
# root net. An SRAM clock pin loads 25 fF, as much as a whole cluster of flops,
# so hung on a leaf it slows that leaf's edges past the clock slew limit. The
# pin's own buffer is driven from the net that drives the leaf, so the macro is
# clocked at the same depth as the registers beside it.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set count 0
  foreach entry $detached {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [clock_leaf_nets $root_name] {
      lassign [[$leaf getFirstOutput] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no leaf of $root_name for $inst_name/$pin_name"
    }

    # Drive the pin from a new buffer on the leaf's input net
    set leaf_driver [[$best getFirstOutput] getInst]
    set feed [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts "clock: $inst_name/$pin_name on clkbuf_macro_$count from [$feed getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from leaf [$best getName]"
    incr count
  }
}

# Nets of a clock's tree that drive register clock pins
# The walk follows buffers and inverters from the root net and stops at clock
# gates, whose gated nets are other branches.
proc clock_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFF)} $master_name]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Connect each detached block clock pin where the tree reaches the latency it needs
# A hardened block's registers lie behind its own tree, whose latency its timing
# view gives as max_clock_tree_path. The pin is taken from the tree net whose
# arrival is nearest the top's median register latency less the block's own,
# among the root and the tree nets whose driver lies within reach.
proc attach_block_clocks {detached corner reach} {
  global block_lib
  set block [ord::get_db_block]
  set median [median_register_arrival $corner]
  foreach entry $detached {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set master_name [[$inst getMaster] getName]
    set target [expr {$median - [liberty_tree_latency $block_lib($master_name,$corner)]}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best [$block findNet $root_name]
    set best_arrival 0.0
    set best_error [expr {abs($target)}]
    foreach net [clock_tree_nets $root_name] {
      lassign [[$net getFirstOutput] getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > [ord::microns_to_dbu $reach]} continue
      set arrival [clock_net_arrival $net $corner]
      if {abs($arrival - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($arrival - $target)}]
        set best_arrival $arrival
      }
    }
    $iterm connect $best
    puts [format "clock: %s/%s on %s, arrival %.1f ps for a target of %.1f ps" \
      $inst_name $pin_name [$best getName] $best_arrival $target]
  }
}

# Median clock latency of the registers, macros and blocks left out, in ps
proc median_register_arrival {corner} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
  }
  if {![llength $arrivals]} {
    error "clock: no register clock arrival at $corner"
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Rising max_clock_tree_path of a block's timing view, in ps
proc liberty_tree_latency {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> latency]} {
    error "clock: no max_clock_tree_path in $path"
  }
  return $latency
}

# Buffered nets of a clock's tree, up to its clock gates
proc clock_tree_nets {root_name} {
  set nets {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Mean of the early and late clock arrival at a net's driver, in ps
proc clock_net_arrival {net corner} {
  set driver [$net getFirstOutput]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "clock: no clock arrival at [get_full_name $pin]"
}

# Names of the registers on port paths, as dict keys
proc port_register_names {} {
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set port_registers {}
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|test_mode|.*rst_n)$} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  foreach inst [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set inst_name [get_full_name $inst]
    if {[dict exists $registers $inst_name]} {
      dict set port_registers $inst_name 1
    }
  }
  return $port_registers
}

# Delay port registers that the tree clocks well before the registers' mean
# Port budgets count from the mean arrival, so a port register far from it
# takes the difference out of its port's budget. Each round puts one buffer
# ahead of the early port registers of each leaf net. Scan enable, test mode
# and the resets are held or synchronized, so their registers are no port
# registers.
proc delay_early_port_registers {corner limit buffer_cell rounds} {
  set port_registers [port_register_names]
  puts "clock: [dict size $port_registers] port registers"
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set early {}
    dict for {clock pins} $all {
      set sum 0.0
      set number 0
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          set sum [expr {$sum + [sta::time_sta_ui [dict get $corners $corner]]}]
          incr number
        }
      }
      if {!$number} continue
      set mean [expr {$sum / $number}]
      dict for {pin corners} $pins {
        if {![dict exists $corners $corner]} continue
        set inst_name [get_full_name [$pin instance]]
        if {![dict exists $port_registers $inst_name]} continue
        set arrival [sta::time_sta_ui [dict get $corners $corner]]
        if {$mean - $arrival > $limit} {
          dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
      }
    }
    if {![dict size $early]} {
      puts "clock: every port register within $limit ps of its clock's mean at $corner after [expr {$round - 1}] rounds"
      return
    }
    set count 0
    dict for {net_name pins} $early {
      set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkdelay_${round}_$count -net_name clkdelay_net_${round}_$count
      incr count [llength $pins]
    }
    puts "clock: round $round delayed $count port registers by one $buffer_cell"
  }
  puts "clock: port registers still early after $rounds rounds"
}

# Delay the clock of registers that capture setup misses
# The tree builder clusters registers without regard to the paths between
# them, and the register tree and the gated trees share only the clock root,
# so a path from one into the other carries the derates of both whole
# branches. On the 1.4 partition's tree, tolerance[0]_reg launched at 450 ps
# into u_insert_unit.capture_high, captured at 352 ps, and missed by 33 ps at
# the clock stage, where release 1.2's placement left the same path 8.6 ps to
# spare. Each round puts one buffer ahead of the clock pins, on each leaf net,
# of the registers that end a path with less than target ps of setup, are no
# port registers and keep guard ps of setup on their own outputs.
proc delay_capture_registers {corner buffer_cell target guard rounds} {
  set port_registers [port_register_names]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    # List the endpoints first, since a later timing query leaves the found paths stale
    set capture_insts {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $target -corner $corner] {
      if {![[$path_end pin] is_top_level_port]} {
        lappend capture_insts [[$path_end pin] instance]
      }
    }
    set late {}
    foreach inst $capture_insts {
      set master [[[sta::sta_to_db_inst $inst] getMaster] getName]
      if {![regexp {^(SDFH|DFFHQN)} $master] || [dict exists $port_registers [get_full_name $inst]]} continue
      set output [get_pins -of_objects $inst -filter "lib_pin_name == QN"]
      if {[get_property $output slack_max] < $guard} continue
      set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
      dict lappend late [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    if {![dict size $late]} {
      puts "clock: no capture register under $target ps to delay after [expr {$round - 1}] rounds"
      return
    }
    set count 0
    set index 0
    dict for {net_name pins} $late {
      set inst [sta::sta_to_db_inst [[lindex $pins 0] instance]]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkcapture_${round}_$index -net_name clkcapture_net_${round}_$index
      incr count [llength $pins]
      incr index
    }
    puts "clock: round $round delayed $count capture registers on $index leaf nets by one $buffer_cell"
  }
}
