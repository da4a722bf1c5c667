# Scan insertion
# The placement stage calls scan_replace after the floorplan and before global
# placement, and scan_stitch [chain_count] after global placement.
# scan_replace replaces OpenROAD's own command of that name, which finds no scan
# twin in the ASAP7 Liberty.

# Swap every plain flop for its scan twin and tie its SE to scan_en
# DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage. dbInst swapMaster
# refuses masters with more pins, so each flop is rebuilt under its own name.
# SI stays open until scan_stitch.
proc scan_replace {} {
  global scan_chain_count scan_first_chain
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]

  # Free this level's scan outputs from the tie cells of the RTL
  # The ties and the buffers that fed only these ports are removed here, before
  # placement. Removed after timing-driven placement, they left the resizer with
  # stale pins, and repair_design crashed.
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [expr {$scan_first_chain + $chain}]
    set bterm [$block findBTerm "scan_out\\\[$port\\\]"]
    if {$bterm eq "NULL"} {
      error "scan_replace: no port scan_out\[$port\]"
    }
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      $bterm disconnect
      scan_remove_unloaded $net
    }
  }

  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} continue
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "scan_replace: no scan twin for $master_name"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan_replace: $count flops swapped for scan flops"
}

# Stitch the scan flops into chains by location
# Each clock gets a share of the chains in proportion to its flops, and its flops
# are cut into strips from west to east, one strip a chain, so chains of one
# clock differ by one flop at most. A strip runs south on its western half and
# back north on its eastern half. No chain ends on the first stage of a
# synchronizer, because the scan_out port would then load it.
proc scan_stitch {{chain_count ""}} {
  global scan_chain_count scan_first_chain level
  if {$chain_count eq ""} {
    set chain_count $scan_chain_count
  }
  set block [ord::get_db_block]

  # Group scan flops by the clock port that reaches them
  set flops_by_clock {}
  set left_out {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master_name]} continue
    if {![string match SDFH* $master_name]} {
      lappend left_out [list [$inst getName] $master_name]
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan_stitch: no clock port reaches [$inst getName]"
    }
    dict lappend flops_by_clock $clock $inst
  }
  set clocks [lsort [dict keys $flops_by_clock]]
  if {[llength $clocks] > $chain_count} {
    error "scan_stitch: [llength $clocks] clocks need more than $chain_count chains"
  }

  # Share the chains among the clocks
  set total 0
  dict for {clock flops} $flops_by_clock {
    incr total [llength $flops]
  }
  set shares {}
  set given 0
  foreach clock $clocks {
    set share [expr {max(1, int(double($chain_count) * [llength [dict get $flops_by_clock $clock]] / $total))}]
    dict set shares $clock $share
    incr given $share
  }
  while {$given < $chain_count} {
    set longest [lindex $clocks 0]
    foreach clock $clocks {
      if {[llength [dict get $flops_by_clock $clock]] / double([dict get $shares $clock]) >
          [llength [dict get $flops_by_clock $longest]] / double([dict get $shares $longest])} {
        set longest $clock
      }
    }
    dict incr shares $longest
    incr given
  }

  # Order each clock's flops into its chains
  set chains {}
  foreach clock $clocks {
    set flops [lsort -command scan_compare_x [dict get $flops_by_clock $clock]]
    set share [dict get $shares $clock]
    set count [llength $flops]
    for {set strip 0} {$strip < $share} {incr strip} {
      set first [expr {$strip * $count / $share}]
      set last [expr {($strip + 1) * $count / $share - 1}]
      set order [scan_strip_order [lrange $flops $first $last]]
      lappend chains [list $clock [scan_avoid_synchronizer_end $order]]
    }
  }

  # Connect scan_in, the chain and scan_out
  set report [open build/$level/scan_chains.txt w]
  set index 0
  foreach chain $chains {
    lassign $chain clock order
    set port [expr {$scan_first_chain + $index}]
    set previous [scan_port_net $block "scan_in\\\[$port\\\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $block $flop]
    }
    scan_drive_output $block "scan_out\\\[$port\\\]" $previous

    puts $report "chain $index clock $clock scan_in\[$port\] to scan_out\[$port\] [llength $order] flops"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
    puts "scan_stitch: chain $index on $clock, [llength $order] flops"
    incr index
  }
  puts $report "left out [llength $left_out] flops"
  foreach flop $left_out {
    puts $report "  [join $flop { }]"
  }
  close $report
  puts "scan_stitch: [llength $left_out] flops left out, chains in build/$level/scan_chains.txt"
}

# Net of a port, made if the netlist left the port open
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on the flop's QN, made if QN drives nothing yet
proc scan_output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output that scan_replace freed
proc scan_drive_output {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  if {[$bterm getNet] ne "NULL"} {
    error "scan_stitch: $name is still driven; scan_replace frees only this level's $::scan_chain_count scan outputs"
  }
  $bterm connect $net
}

# Remove a net that loads nothing, its driver, and so on upstream
proc scan_remove_unloaded {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    delete_instance [$driver getName]
  }
  delete_net [$net getName]
  foreach input $inputs {
    scan_remove_unloaded $input
  }
}

# Clock port that reaches a clock pin through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# First stage of a synchronizer: its D comes, through buffers or inverters alone,
# from a flop of another clock
proc scan_is_synchronizer {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(DFF|SDF)} $master_name]} {
        set from [scan_clock_port [$inst findITerm CLK]]
        return [expr {$from ne "" && $from ne [scan_clock_port [$flop findITerm CLK]]}]
      }
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

proc scan_avoid_synchronizer_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_is_synchronizer [lindex $order $index]]} {
      set flop [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  error "scan_stitch: a chain holds only synchronizer first stages"
}

proc scan_compare_x {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay > $by ? -1 : ($ay < $by ? 1 : 0))}
}

# Order a strip south on its western half and north on its eastern half,
# snaking across bands of about 5 um
proc scan_strip_order {flops} {
  set middle [lindex [[lindex $flops [expr {[llength $flops] / 2}]] getLocation] 0]
  set band [expr {int(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set west {}
  set east {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set key [list [expr {$y / $band}] $x $flop]
    if {$x < $middle} {
      lappend west $key
    } else {
      lappend east $key
    }
  }
  set order {}
  foreach {half direction} [list $west -decreasing $east -increasing] {
    set row ""
    set flip 0
    set rows [lsort -integer $direction -index 0 [lsort -integer -index 1 $half]]
    set band_members {}
    foreach key $rows {
      lassign $key row_index x flop
      if {$row_index ne $row} {
        lappend order {*}[expr {$flip ? [lreverse $band_members] : $band_members}]
        if {$row ne ""} {
          set flip [expr {!$flip}]
        }
        set band_members {}
        set row $row_index
      }
      lappend band_members $flop
    }
    lappend order {*}[expr {$flip ? [lreverse $band_members] : $band_members}]
  }
  return $order
}
