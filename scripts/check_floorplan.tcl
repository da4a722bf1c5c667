# Floorplan and scan target check

set level $::env(LEVEL)
set odb_file $::env(ODB)
set chain_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : ""}]
puts "check_floorplan: $level from $odb_file"

source flow/$level/setup.tcl
source scripts/lib/floorplan.tcl
read_db $odb_file
set block [ord::get_db_block]

# Recognise an isolated spare flop
# Every input is on a net that one tie cell alone drives, and every output is open.
proc isolated_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
      continue
    }
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 0
    }
    set ties 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        continue
      }
      if {![$other isOutputSignal] || [[[$other getInst] getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} {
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

# Break the database on request, to show that the check fails
# BREAK=spare moves a load of the first spare flop's tie net onto the flop's
# output, so that the flop is no longer isolated.
if {[info exists ::env(BREAK)] && $::env(BREAK) eq "spare"} {
  set broken 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![isolated_spare $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set tie_net [$iterm getNet]
        break
      }
    }
    foreach load [$tie_net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        $tie_net setDoNotTouch 0
        [$load getInst] setDoNotTouch 0
        set net [odb::dbNet_create $block "[$inst getName]_break"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $net
          }
        }
        $load connect $net
        puts "check_floorplan: [$inst getName] drives [[$load getInst] getName]/[[$load getMTerm] getName] on purpose"
        set broken 1
        break
      }
    }
    break
  }
  if {!$broken} {
    puts "check_floorplan: no spare flop to break"
  }
} elseif {[info exists ::env(BREAK)]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $macros [[$inst getMaster] getName]] >= 0} {
      set flipped [expr {[$inst getOrient] eq "MY" ? "R0" : "MY"}]
      puts "check_floorplan: turning [$inst getName] to $flipped on purpose"
      $inst setPlacementStatus PLACED
      $inst setOrient $flipped
      break
    }
  }
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

# Collect the outline
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set die_width [expr {$die_x1 - $die_x0}]
puts [format "check_floorplan: die %.2f x %.2f um" $die_width [expr {$die_y1 - $die_y0}]]

# Sort instances into macros, blocks and cells
set macro_insts {}
set block_insts {}
set cell_area 0.0
set flop_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $macros $name] >= 0} {
    lappend macro_insts $inst
  } elseif {[lsearch -exact $blocks $name] >= 0} {
    lappend block_insts $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isSequential] && ![string match ICG* $name]} {
      lappend flop_insts $inst
    }
  }
}

# Count the threshold flavors of the standard cells
set flavor_count [dict create R 0 L 0 SL 0]
set standard_cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavor_count $flavor
    incr standard_cells
  }
}
set slvt_share [expr {100.0 * [dict get $flavor_count SL] / max($standard_cells, 1)}]
set flavor_text [format "RVT %d, LVT %d, SLVT %d of %d cells" [dict get $flavor_count R] \
  [dict get $flavor_count L] [dict get $flavor_count SL] $standard_cells]
if {$slvt_share > 32.0} {
  fail [format "SLVT share %.1f%% over 32%% (%s)" $slvt_share $flavor_text]
} else {
  pass [format "SLVT share %.1f%% (%s)" $slvt_share $flavor_text]
}

# Check that each instance is placed, unplaced ones make every later figure wrong
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
} else {
  pass "every instance is placed"
}

# Check the flow's routing layers against the specification's
set wanted_layer [dict get {aar_partition M6 hussar_aar M7} $level]
if {$max_route_layer ne $wanted_layer} {
  fail "the flow routes up to $max_route_layer, the specification allows $wanted_layer"
} else {
  pass "the flow routes up to $max_route_layer"
}

# Check the signal pins' layers
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $max_route_layer]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch $layer_order $layer] > $top_index} {
        incr high_pins
      }
    }
  }
}
if {$high_pins > 0} {
  fail "$high_pins signal pin shapes above $max_route_layer"
} else {
  pass "signal pins on $max_route_layer or below"
}

# Check pins against their side and span
proc check_pins {pattern side x_low x_high} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [string map {\\ {}} [$bterm getName]]]} {
      continue
    }
    # Supply ports are the straps over the whole block, on no edge
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    lassign [side_of $bterm] found x y
    if {$found ne $side || $x < $x_low - 0.01 || $x > $x_high + 0.01} {
      lappend wrong [format "%s (%s at %.2f)" [$bterm getName] $found $x]
    }
  }
  if {$count == 0} {
    fail "no port matches $pattern"
  } elseif {[llength $wrong] > 0} {
    fail "[llength $wrong] of $count ports $pattern off the $side side span [format %.1f-%.1f $x_low $x_high]: [lrange $wrong 0 4]"
  } else {
    pass "$count ports $pattern on the $side side within [format %.1f-%.1f $x_low $x_high]"
  }
}

# Check the macros' row, pairs and orientation
# The macros' pins lie on their west edge, so MY faces them east.
proc check_pairs {insts pitch_limit} {
  set sorted [west_to_east $insts]
  set index 0
  foreach inst $sorted {
    set facing [expr {[$inst getOrient] eq "MY" ? "east" : ([$inst getOrient] eq "R0" ? "west" : [$inst getOrient])}]
    set wanted [expr {$index % 2 == 0 ? "east" : "west"}]
    if {$facing ne $wanted} {
      fail "[$inst getName] faces $facing, its pair position wants $wanted"
    }
    if {$index % 2 == 1} {
      lassign [box_of $previous] x0 y0 x1 y1
      lassign [box_of $inst] u0 v0 u1 v1
      set channel [expr {$u0 - $x1}]
      if {$channel < 0 || $channel > $pitch_limit} {
        fail [format "pair %s and %s channel %.2f um" [$previous getName] [$inst getName] $channel]
      } else {
        pass [format "pair %s and %s face a %.2f um channel" [$previous getName] [$inst getName] $channel]
      }
    }
    set previous $inst
    incr index
  }
}

# Check that no cell lies in a macro keep-out
proc check_keepouts {insts halo} {
  global block macros blocks
  set intruders 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $macros $name] >= 0 || [lsearch -exact $blocks $name] >= 0} {
      continue
    }
    lassign [box_of $inst] x0 y0 x1 y1
    foreach macro $insts {
      lassign [box_of $macro] u0 v0 u1 v1
      if {$x1 > $u0 - $halo + 0.001 && $x0 < $u1 + $halo - 0.001 && $y1 > $v0 - $halo + 0.001 && $y0 < $v1 + $halo - 0.001} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells inside a $halo um macro keep-out"
  } else {
    pass "no cell inside a $halo um macro keep-out"
  }
}

if {$level eq "aar_partition"} {
  # Utilization with the macros counted
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  foreach inst $macro_insts {
    lassign [box_of $inst] x0 y0 x1 y1
    set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {$utilization > 54.0} {
    fail [format "utilization %.1f%% over the 54%% target" $utilization]
  } else {
    pass [format "utilization %.1f%% (target 54%% routed)" $utilization]
  }

  # Macros in mirrored pairs along the south edge
  if {[llength $macro_insts] != 8} {
    fail "[llength $macro_insts] register file macros, 8 expected"
  }
  foreach inst $macro_insts {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$y0 - $die_y0 > 1.0} {
      fail [format "%s stands %.2f um above the south edge" [$inst getName] [expr {$y0 - $die_y0}]]
    }
  }
  # The pair channels come out near 12.7 um with the outer macros flush to the core
  check_pairs $macro_insts 13.0
  check_keepouts $macro_insts 0.5

  # Every port on the north edge
  check_pins * north $die_x0 $die_x1
} else {
  # Partitions in a row with short channels
  set sorted [west_to_east $block_insts]
  set names {}
  foreach inst $sorted {
    lappend names [$inst getName]
  }
  if {$names ne {u_partition_0 u_partition_1 u_partition_2 u_partition_3}} {
    fail "partitions west to east are $names"
  } else {
    pass "partitions west to east are $names"
  }
  set hub_x0 0
  set hub_x1 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    lassign [box_of [lindex $sorted [expr {$index - 1}]]] x0 y0 x1 y1
    lassign [box_of [lindex $sorted $index]] u0 v0 u1 v1
    set gap [expr {$u0 - $x1}]
    if {$index == 2} {
      set hub_x0 $x1
      set hub_x1 $u0
      set hub_width $gap
    } elseif {$gap < 0 || $gap > 12.0} {
      fail [format "channel of %.2f um between partitions %d and %d" $gap [expr {$index - 1}] $index]
    } else {
      pass [format "channel of %.2f um between partitions %d and %d" $gap [expr {$index - 1}] $index]
    }
  }

  # Tile buffers in the hub, pins facing the central channel
  if {[llength $macro_insts] != 2} {
    fail "[llength $macro_insts] tile buffers, 2 expected"
  }
  foreach inst $macro_insts {
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $hub_x0 || $x1 > $hub_x1} {
      fail [format "%s lies outside the hub (%.1f to %.1f)" [$inst getName] $hub_x0 $hub_x1]
    }
  }
  check_pairs $macro_insts 40.0
  set side_gaps {}
  foreach inst $macro_insts {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend side_gaps [expr {$x0 - $hub_x0}] [expr {$hub_x1 - $x1}]
  }
  foreach gap [list [lindex $side_gaps 0] [lindex $side_gaps end]] {
    if {$gap > 12.0} {
      fail [format "tile buffer stands %.2f um from its partition" $gap]
    }
  }
  check_keepouts $macro_insts 0.5

  # Port sides
  set third [expr {$die_width / 3.0}]
  check_pins frag_* north $hub_x0 $hub_x1
  check_pins clk north [expr {$die_x0 + $third}] [expr {$die_x1 - $third}]
  check_pins rst_n north [expr {$die_x0 + $third}] [expr {$die_x1 - $third}]
  check_pins m_axis_* south [expr {$die_x0 + $third}] [expr {$die_x1 - $third}]
  check_pins ring_* west $die_x0 $die_x1
  check_pins scan_en west $die_x0 $die_x1
  check_pins {scan_in\[1[6-9]\]} west $die_x0 $die_x1
  check_pins {scan_out\[1[6-9]\]} west $die_x0 $die_x1
  foreach inst $sorted {
    regexp {_([0-9]+)$} [$inst getName] -> index
    lassign [box_of $inst] x0 y0 x1 y1
    for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
      check_pins "scan_in\\\[$bit\\\]" north $x0 $x1
      check_pins "scan_out\\\[$bit\\\]" north $x0 $x1
    }
  }
  check_pins test_mode west $die_x0 $die_x1
}

# Scan chains
if {$chain_file ne ""} {
  if {![file exists $chain_file]} {
    fail "no chain list $chain_file"
  } else {
    set handle [open $chain_file]
    set chain_lengths {}
    set on_chain {}
    set left_out {}
    set section chain
    set clocks {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^chain\s+(\d+)\s+clock\s+(\S+).*\s(\d+)\s+flops} $line -> chain clock length]} {
        lappend chain_lengths $length
        lappend clocks $clock
        set section chain
        # The top's constraints time the ring's chain on scan_in[19] and scan_out[19]
        if {$level eq "hussar_aar"} {
          regexp {scan_in\[(\d+)\]} $line -> port
          if {($clock eq "ring_clk") != ($port == 19)} {
            fail "chain $chain on $clock uses scan_in\[$port\], and only the ring's chain may use port 19"
          } else {
            pass "chain $chain on $clock uses scan_in\[$port\]"
          }
        }
      } elseif {[regexp {^left out} $line]} {
        set section left_out
      } elseif {[regexp {^\s+(\S+)} $line -> name]} {
        if {$section eq "chain"} {
          lappend on_chain [string map {\\ {}} $name]
        } else {
          lappend left_out [string map {\\ {}} $name]
        }
      }
    }
    close $handle
    # Balance the chains of each clock
    # A chain keeps to one clock, so a small domain gets a shorter chain of its own.
    if {[llength $chain_lengths] != $scan_chain_count} {
      fail "[llength $chain_lengths] chains, $scan_chain_count expected"
    }
    foreach clock [lsort -unique $clocks] {
      set lengths {}
      foreach length $chain_lengths chain_clock $clocks {
        if {$chain_clock eq $clock} {
          lappend lengths $length
        }
      }
      set longest [tcl::mathfunc::max {*}$lengths]
      set shortest [tcl::mathfunc::min {*}$lengths]
      if {$longest - $shortest > 1} {
        fail "chains on $clock of $shortest to $longest flops are not balanced"
      } else {
        pass "[llength $lengths] chains on $clock of $shortest to $longest flops"
      }
    }
    foreach name [concat $on_chain $left_out] {
      set listed($name) 1
    }
    # Spare flops stay off the chains, and are known by their connections, not their names
    set missing {}
    set spares 0
    foreach inst $flop_insts {
      set name [string map {\\ {}} [$inst getName]]
      if {[info exists listed($name)]} {
        continue
      }
      if {[isolated_spare $inst]} {
        incr spares
      } else {
        lappend missing $name
      }
    }
    if {[llength $missing] > 0} {
      fail "[llength $missing] flops neither on a chain, listed as left out, nor isolated spares: [lrange $missing 0 4]"
    } else {
      pass "[llength $on_chain] flops on chains, [llength $left_out] left out, $spares isolated spares off the chains"
    }
    # Only asynchronous-reset flops, those of the reset synchronizers, may stay off
    foreach inst $flop_insts {
      set name [string map {\\ {}} [$inst getName]]
      set async_master [string match DFFASRHQN* [[$inst getMaster] getName]]
      if {[lsearch -exact $left_out $name] >= 0 && !$async_master} {
        fail "$name is left off the chains but has no asynchronous reset"
      }
      if {[lsearch -exact $left_out $name] < 0 && $async_master} {
        fail "$name has an asynchronous reset but is on a chain"
      }
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
