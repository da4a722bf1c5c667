# Layout measurements

set level $::env(LEVEL)
set odb_file build/$level/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}
set report_file build/$level/measure.txt
if {[info exists ::env(REPORT)]} {
  set report_file $::env(REPORT)
}
puts "measure: $level from $odb_file"

source flow/$level/setup.tcl
source scripts/lib/floorplan.tcl
if {![file readable $odb_file]} {
  puts "measure: FAIL cannot read $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  puts "measure: FAIL $odb_file holds [$block getName], not $design"
  exit 1
}

set failures 0
set report {}

# Keep a line for the report and show it
proc record {text} {
  lappend ::report $text
  puts "measure: $text"
}

proc fail {text} {
  incr ::failures
  record "FAIL $text"
}

# Compare a width with its documented value
proc compare {what measured documented limit} {
  set what [string map {\\ {}} $what]
  set text [format "%-44s %8.3f um, documented %8.3f um" $what $measured $documented]
  if {abs($measured - $documented) > 0.005} {
    fail "$text"
  } elseif {$limit ne "" && $measured > $limit} {
    fail "$text, over $limit um"
  } else {
    record "ok   $text"
  }
}

# Collect the outline
set die [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
record [format "die %.3f x %.3f um, core %.1f um2" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $core_area]

# Sort instances into macros, blocks, logic cells, taps and spacers
# Fillers and decaps are spacers and count nowhere, since they only fill what is left.
set macro_insts {}
set block_insts {}
set macro_area 0.0
set cell_area 0.0
set spacer_count 0
set tap_count 0
set flavor_count [dict create L 0 R 0 SL 0]
set flavor_area [dict create L 0.0 R 0.0 SL 0.0]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$name in $macros} {
    lappend macro_insts $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {$name in $blocks} {
    lappend block_insts $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacer_count
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set cell_area [expr {$cell_area + $area}]
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict incr flavor_count $flavor
    dict set flavor_area $flavor [expr {[dict get $flavor_area $flavor] + $area}]
    set cell_area [expr {$cell_area + $area}]
  } else {
    fail "$name ([$inst getName]) is neither a kit cell, a macro nor a block"
  }
}
if {$unplaced > 0} {
  puts "measure: FAIL $unplaced instances are not placed, so no figure holds"
  exit 1
}
set logic_count [tcl::mathop::+ {*}[dict values $flavor_count]]
set logic_area [tcl::mathop::+ {*}[dict values $flavor_area]]
if {$logic_count == 0} {
  puts "measure: FAIL no standard cells in $odb_file"
  exit 1
}
record [format "%d logic cells (%.1f um2), %d taps, %d fillers and decaps left out, %d macros (%.1f um2), %d blocks" \
  $logic_count $logic_area $tap_count $spacer_count [llength $macro_insts] $macro_area [llength $block_insts]]

# Threshold voltage mix of the logic cells
set slvt_count_share [expr {100.0 * [dict get $flavor_count SL] / $logic_count}]
set slvt_area_share [expr {100.0 * [dict get $flavor_area SL] / $logic_area}]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  record [format "%-4s %6d cells %5.1f%%, %9.1f um2 %5.1f%%" $label [dict get $flavor_count $flavor] \
    [expr {100.0 * [dict get $flavor_count $flavor] / $logic_count}] [dict get $flavor_area $flavor] \
    [expr {100.0 * [dict get $flavor_area $flavor] / $logic_area}]]
}
set slvt_text [format "SLVT share %.1f%% of cells (limit 32%%), %.1f%% of cell area" $slvt_count_share $slvt_area_share]
if {$slvt_count_share > 32.0} {
  fail $slvt_text
} else {
  record "ok   $slvt_text"
}

# Measure the gaps between neighbours from west to east
proc gaps {insts} {
  set widths {}
  set sorted [west_to_east $insts]
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    lassign [box_of [lindex $sorted [expr {$index - 1}]]] x0 y0 x1 y1
    lassign [box_of [lindex $sorted $index]] u0 v0 u1 v1
    lappend widths [expr {$u0 - $x1}]
  }
  return [list $sorted $widths]
}

if {$level eq "aar_partition"} {
  # Utilization of the routed partition
  # The target counts the macros, and the second figure is over the core that they leave free.
  set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set without_macros [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  # The target of 54% holds within half a point, with the spare cells counted.
  set utilization_text [format "utilization %.1f%% with macros (target 54%% within 0.5), %.1f%% of the core the macros leave" \
    $with_macros $without_macros]
  if {abs($with_macros - 54.0) > 0.5} {
    fail $utilization_text
  } else {
    record "ok   $utilization_text"
  }

  # Macro channels against the floorplan document
  # Pairs face each other across a 12.656 um pin channel, their backs abut, and
  # the outer macros are flush with the core.
  lassign [gaps $macro_insts] sorted widths
  if {[llength $sorted] != 8} {
    fail "[llength $sorted] register file macros, 8 expected"
  } else {
    lassign [box_of [lindex $sorted 0]] x0 y0 x1 y1
    compare "core west edge to [[lindex $sorted 0] getName]" [expr {$x0 - $core_x0}] 0.0 ""
    foreach width $widths left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] index {0 1 2 3 4 5 6} {
      set kind [expr {$index % 2 == 0 ? "pin channel" : "backs"}]
      compare "$kind [$left getName] to [$right getName]" $width [expr {$index % 2 == 0 ? 12.656 : 0.0}] ""
    }
    lassign [box_of [lindex $sorted end]] x0 y0 x1 y1
    compare "[[lindex $sorted end] getName] to core east edge" [expr {$core_x1 - $x1}] 0.0 ""
  }

  # Port groups of the floorplan document: patterns, side, layer and span
  set port_groups {
    {in_* rst_n} north M5 82.3 117.5
    {px_* clk} north M5 56.4 82.3
    {cfg_*} north M5 21.2 56.4
    {bist_*} north M5 9.4 21.2
    {scan_*} north M5 0.0 9.4
  }
} else {
  # Channels between the partitions, the hub's tile buffers and their logic channel
  # Every gap that a partition faces must be at most 12 um.
  lassign [gaps [concat $block_insts $macro_insts]] sorted widths
  set names [lmap inst $sorted {$inst getName}]
  set expected_blocks {u_partition_0 u_partition_1 {} {} u_partition_2 u_partition_3}
  set order_ok [expr {[llength $sorted] == 6}]
  foreach inst $sorted wanted $expected_blocks {
    if {$inst eq "" || ($wanted ne "" && [$inst getName] ne $wanted) || ($wanted eq "" && [$inst getName] in $expected_blocks)} {
      set order_ok 0
    }
  }
  if {!$order_ok} {
    fail "west to east the row is $names, not u_partition_0, u_partition_1, two tile buffers, u_partition_2, u_partition_3"
  } else {
    set documented {9.984 4.016 28.56 3.992 10.032}
    set limits {12.0 12.0 {} 12.0 12.0}
    foreach width $widths left [lrange $names 0 end-1] right [lrange $names 1 end] value $documented limit $limits {
      compare "$left to $right" $width $value $limit
    }
  }

  set port_groups {
    {frag_* clk rst_n} north M5 249.0 311.0
    {m_axis_*} south M5 265.7 294.3
    {ring_* scan_en scan_in?1[6-9]? scan_out?1[6-9]? test_mode} west M4 98.5 113.9
    {scan_in?[0-3]? scan_out?[0-3]?} north M5 0.0 10.9
    {scan_in?[4-7]? scan_out?[4-7]?} north M5 126.0 138.4
    {scan_in?[89]? scan_out?[89]? scan_in?1[01]? scan_out?1[01]?} north M5 421.6 434.0
    {scan_in?1[2-5]? scan_out?1[2-5]?} north M5 549.1 560.1
  }
}

# Side, layer and place of every signal port
set port_lines {}
set group_counts {}
set group_faults {}
set named_bterms [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]
foreach bterm [lmap pair [lsort -dictionary -index 0 $named_bterms] {lindex $pair 1}] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [string map {\\ {}} [$bterm getName]]
  lassign [side_of $bterm] side x y
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  set place [expr {$side in {north south} ? $x : $y}]
  set group ""
  foreach {patterns wanted_side wanted_layer low high} $port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $patterns
        break
      }
    }
    if {$group ne ""} {
      break
    }
  }
  if {$group eq ""} {
    set verdict "FAIL no documented place"
    dict lappend group_faults unlisted $name
  } elseif {$side ne $wanted_side || $layers ne $wanted_layer || $place < $low - 0.05 || $place > $high + 0.05} {
    set verdict "FAIL wants $wanted_side $wanted_layer $low to $high"
    dict lappend group_faults $group $name
  } else {
    set verdict ok
  }
  dict incr group_counts $group
  lappend port_lines [format "%-24s %-6s %-8s %9.3f  %s" $name $side [join $layers ,] $place $verdict]
}
foreach {patterns wanted_side wanted_layer low high} $port_groups {
  set count [expr {[dict exists $group_counts $patterns] ? [dict get $group_counts $patterns] : 0}]
  set text [format "%d ports %s on the %s side, %s, %.1f to %.1f um" $count [join $patterns ", "] $wanted_side $wanted_layer $low $high]
  if {$count == 0} {
    fail "no port matches [join $patterns {, }]"
  } elseif {[dict exists $group_faults $patterns]} {
    set wrong [dict get $group_faults $patterns]
    fail "[llength $wrong] of $text are off: [lrange $wrong 0 4]"
  } else {
    record "ok   $text"
  }
}
if {[dict exists $group_faults unlisted]} {
  set wrong [dict get $group_faults unlisted]
  fail "[llength $wrong] ports have no documented place: [lrange $wrong 0 4]"
}

# Write the report
set file [open $report_file w]
puts $file "Layout measurements of $design"
puts $file ""
puts $file "database  $odb_file"
puts $file ""
puts $file [join $report \n]
puts $file ""
puts $file [format "%-24s %-6s %-8s %9s  %s" port side layer "at (um)" verdict]
puts $file [join $port_lines \n]
close $file
puts "measure: wrote $report_file"

if {$failures > 0} {
  puts "measure: $failures failures"
  exit 1
}
puts "measure: every figure within its target"
