# Top clock tree stage

set start [clock seconds]
source flow/lib/setup.tcl
source flow/lib/cts_stage.tcl
progress $design

# Tree buffers and sink clusters
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40

# Isolate only the scan inputs that miss hold
# Release 1.0 gave every scan input with a shared driver a buffer of its own,
# 2,791 of them, and placed them beside their flops, half of them in the spine
# junction over the hub. An input that meets hold with the margin needs none.
proc isolate_scan_inputs {buffer_cell} {
  global hold_margin
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set count 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SI]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} continue
    set pin [get_pins "[$inst getName]/SI"]
    if {[get_property $pin slack_min] >= $hold_margin} {
      incr kept
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name scan_hold_$count -net_name scan_hold_net_$count
    incr count
  }
  puts "hold: $count scan inputs given a buffer of their own, $kept meet hold with the margin"
}

# Feed a block's clock pin through a chain of buffers from the clock port's net
# The stages are spread evenly on the straight line from the port to the pin,
# so that every wire of the chain is short and the pin sees a sharp edge.
proc build_trunk {port_net iterm stages buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set inst_name [[$iterm getInst] getName]
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
  lassign [$iterm getAvgXY] found pin_x pin_y
  set net $port_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / ($stages + 0.5)}]
    set x [expr {round($port_x + $fraction * ($pin_x - $port_x))}]
    set y [expr {round($port_y + $fraction * ($pin_y - $port_y))}]
    set buffer [odb::dbInst_create $block $master clktrunk_${inst_name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clktrunk_net_${inst_name}_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# Clock arrival at a pin at a corner, in ps
proc pin_clock_arrival {pin corner} {
  set arrival ""
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners $corner]} {
      set arrival [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  if {$arrival eq ""} {
    error "clock: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Median latency of a block's registers at a corner: its pin's arrival and its own tree, in ps
proc block_register_arrival {iterm corner} {
  global block_latency
  set master_name [[[$iterm getInst] getMaster] getName]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set latency_file [open $block_latency($master_name,$corner)]
  set latency [string trim [read $latency_file]]
  close $latency_file
  return [expr {[pin_clock_arrival $pin $corner] + $latency}]
}

# Build the register tree
set block_clock_pins [build_register_trees]

# Give register clock pins far from their leaf buffer a branch of their own
# The tree builder left the ring's core port flops on a leaf buffer 100 um
# away, and the router put that leaf net on M2, where the clock edge at the
# flops slowed to 124 ps at TT. Leaf nets that reached 46 um kept 55 ps. Pins
# more than 50 um from their leaf buffer are grouped within 50 um, and each
# group gets a branch of the same depth: a copy of the leaf's parent buffer
# beside it, driving a copy of the leaf buffer at the group's centre. The long
# wire is then the branch's own, and the parent's other leaves keep their load.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 50]
set far_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set leaf [[$iterm getNet] getFirstOutput]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
  lassign [$leaf getAvgXY] found leaf_x leaf_y
  lassign [$iterm getAvgXY] found x y
  if {abs($x - $leaf_x) + abs($y - $leaf_y) > $reach} {
    dict lappend far_pins [[$iterm getNet] getName] [list $x $y $iterm]
  }
}
set count 0
dict for {net_name pins} $far_pins {
  set leaf_net [$block findNet $net_name]
  set leaf_inst [[$leaf_net getFirstOutput] getInst]
  set parent [[[$leaf_inst findITerm A] getNet] getFirstOutput]
  if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} {
    error "clock: [$leaf_inst getName] drives far register clock pins and has no parent buffer"
  }
  set parent_inst [$parent getInst]
  set feed [[$parent_inst findITerm A] getNet]
  lassign [$parent_inst getLocation] parent_x parent_y

  # Group the pins from west to east, each group spanning at most the reach
  set groups {}
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry x y iterm
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] x0 y0 x1 y1 members
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
      if {$x1 - $x0 + $y1 - $y0 <= $reach} {
        lset groups $index [list $x0 $y0 $x1 $y1 [linsert $members end $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y $x $y [list $iterm]]
    }
  }

  # Build a branch for each group
  foreach group $groups {
    lassign $group x0 y0 x1 y1 members
    set branch_net [odb::dbNet_create $block clknet_branch_$count]
    $branch_net setSigType CLOCK
    set upper [odb::dbInst_create $block [$parent_inst getMaster] clkbuf_branch_$count]
    [$upper findITerm A] connect $feed
    [$upper findITerm Y] connect $branch_net
    $upper setLocation $parent_x $parent_y
    $upper setPlacementStatus PLACED
    set group_net [odb::dbNet_create $block clknet_far_$count]
    $group_net setSigType CLOCK
    set lower [odb::dbInst_create $block [$leaf_inst getMaster] clkbuf_far_$count]
    [$lower findITerm A] connect $branch_net
    [$lower findITerm Y] connect $group_net
    $lower setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $lower setPlacementStatus PLACED
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $group_net
    }
    puts "clock: [llength $members] register clock pins of $net_name on clkbuf_far_$count, fed from [$feed getName]"
    incr count
  }

  # Remove a leaf buffer left with the tree builder's dummy loads alone
  set loads {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength [lsearch -all -inline -not -glob [lmap inst $loads {$inst getName}] clkload*]]} {
    puts "clock: removed [$leaf_inst getName] and its [llength $loads] dummy loads"
    foreach inst $loads {
      odb::dbInst_destroy $inst
    }
    odb::dbInst_destroy $leaf_inst
    odb::dbNet_destroy $leaf_net
  }
}
puts "clock: $count branches for register clock pins more than 50 um from their leaf buffer"

# Feed late branches from further up the tree
# The branch's long wire slows the edge at its lower buffer, and on run t10 it
# put u_core_reset.stage2_reg, a port register, 57 ps after the mean at TT. A
# branch whose registers are more than 20 ps after their clock's median at SS
# takes its feed from one buffer further up, unless that leaves it more than
# 20 ps early.
set_propagated_clock [all_clocks]
proc branch_lateness {pins} {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_clock_arrival $pin ss]}]
  }
  set clock [lindex [dict keys [::clock_arrival::at_vertex [lindex [[lindex $pins 0] vertices] 0] rise]] 0]
  set arrivals {}
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $corners ss]} {
      lappend arrivals [sta::time_sta_ui [dict get $corners ss]]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [expr {$sum / [llength $pins] - [lindex $arrivals [expr {[llength $arrivals] / 2}]]}]
}
for {set index 0} {$index < $count} {incr index} {
  set upper [$block findInst clkbuf_branch_$index]
  set pins {}
  foreach iterm [[$block findNet clknet_far_$index] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set lateness [branch_lateness $pins]
  puts [format "clock: clkbuf_branch_%d registers %.1f ps from their clock's median at SS" $index $lateness]
  while {$lateness > 20.0} {
    set feed [[$upper findITerm A] getNet]
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    [$upper findITerm A] disconnect
    [$upper findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    set earlier [branch_lateness $pins]
    if {$earlier < -20.0} {
      [$upper findITerm A] disconnect
      [$upper findITerm A] connect $feed
      break
    }
    set lateness $earlier
    puts [format "clock: clkbuf_branch_%d fed from %s, its registers %.1f ps from their clock's median" \
            $index [[[$upper findITerm A] getNet] getName] $lateness]
  }
}

# Feed the partitions through trunks of equal depth from the clock port
# A partition's clock pin hung on the tree's root net lies up to 230 um from
# the root's driver, and its edge slowed to 500 ps there, which the
# partition's view turns into 150 ps more hold at every input. Each trunk has
# one BUFx12f per 60 um of the longest one, so the trunks' delays match.
set longest 0.0
foreach entry $block_clock_pins {
  lassign $entry inst_name pin_name root_name
  set port_net [$block findNet $root_name]
  lassign [[lindex [$port_net getBTerms] 0] getFirstPinLocation] found port_x port_y
  lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found pin_x pin_y
  set longest [expr {max($longest, [ord::dbu_to_microns [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]])}]
}
set trunk_stages [expr {max(2, int(ceil($longest / 60.0)))}]
set root_names {}
foreach entry $block_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict set root_names $root_name 1
  build_trunk [$block findNet $root_name] [[$block findInst $inst_name] findITerm $pin_name] \
    $trunk_stages BUFx12f_ASAP7_75t_L
}
puts "clock: [llength $block_clock_pins] partition clock pins on trunks of $trunk_stages BUFx12f, the longest [format %.1f $longest] um"

# Delay the top's tree, or each trunk, until every partition's registers have
# the median latency of the top's registers at SS, within 12 ps
# The trunks have equal stages but not equal wires, so each one is balanced on
# its own. The top's tree is delayed while the latest partition is late.
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 24} {incr round} {
  estimate_parasitics -placement
  set top_arrival [median_register_arrival ss]
  set early_pins {}
  set latest_arrival -1e9
  foreach entry $block_clock_pins {
    lassign $entry inst_name pin_name
    set arrival [block_register_arrival [[$block findInst $inst_name] findITerm $pin_name] ss]
    puts [format "clock: round %d, %s registers at %.1f ps, the top's at %.1f ps at SS" $round $inst_name $arrival $top_arrival]
    set latest_arrival [expr {max($latest_arrival, $arrival)}]
    if {$top_arrival - $arrival > 12.0} {
      lappend early_pins $entry
    }
  }
  if {$latest_arrival - $top_arrival <= 12.0 && ![llength $early_pins]} break
  if {$latest_arrival - $top_arrival > 12.0} {
    # Put a buffer ahead of the top's tree, on each root net that the trunks share
    dict for {root_name found} $root_names {
      set pins {}
      foreach iterm [[$block findNet $root_name] getITerms] {
        if {![$iterm isInputSignal] || [string match clktrunk_* [[$iterm getInst] getName]]} continue
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      lassign [[lindex [[$block findNet $root_name] getBTerms] 0] getFirstPinLocation] found x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $root_name] -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 3.0}]] \
        -buffer_name clktree_delay_$round -net_name clktree_delay_net_$round
    }
  } else {
    # Put a buffer ahead of each early partition's pin
    foreach entry $early_pins {
      lassign $entry inst_name pin_name
      set pin [get_pins "$inst_name/$pin_name"]
      lassign [[[$block findInst $inst_name] findITerm $pin_name] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 3.0}]] \
        -buffer_name clktrunk_delay_${inst_name}_$round -net_name clktrunk_delay_net_${inst_name}_$round
    }
  }
}

# Offer the kit's hold buffers to repair
# The kit's dont-use list bars every xp67 cell, which takes HB1xp67 to
# HB4xp67 with it, so release 1.0 built its hold delay from BUFx2 chains of up
# to five cells.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]

# Repair on the tree, with port registers within 15 ps of the mean
# The routed tree's mean arrival at SS came out 18 ps later than this stage's
# placement estimate on run t9, while the stream's output registers behind
# their short gated branch came out 9 ps earlier, so registers left 23 ps early
# here ended 50.5 ps early. The boundary margins and the reset ports' hold need
# more buffers than the default limit of 20% of the instances (RSZ-0060).
repair_on_clock_tree 15 {-max_buffer_percent 50}

# Give each large clock buffer a slot of its own beside a strap pair
# Sign-off's worst drop on release 1.0 was at clkbuf_branch_0, one of several
# BUFx12f copies placed on their parent's site and legalized side by side in
# the hub's column. Each BUFx8 and BUFx12f of the tree now stands against an M5
# VDD and VSS strap pair, with no other such buffer in its gap between pairs in
# its own row or the rows next to it, and is locked there. This follows the
# repair's legalization, so that the moves stay within a few microns: moved
# ahead of it, buffers that the tree builder had left over a block went up to
# 25 um and put port registers 37 ps late at global route.
set block [ord::get_db_block]
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
set pairs {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDX] >= [$wire getDY]} continue
      dict lappend pairs $net_name [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
}
set spans {}
foreach power [dict get $pairs VDD] {
  lassign $power x0 x1 y0 y1
  foreach ground [dict get $pairs VSS] {
    lassign $ground gx0 gx1 gy0 gy1
    if {$gy1 <= $y0 || $gy0 >= $y1 || abs(($gx0 + $gx1) - ($x0 + $x1)) > [ord::microns_to_dbu 0.8]} continue
    lappend spans [list [expr {min($x0, $gx0)}] [expr {max($x1, $gx1)}] [expr {max($y0, $gy0)}] [expr {min($y1, $gy1)}]]
  }
}
set spans [lsort -integer -index 0 $spans]
puts "clock: [llength $spans] M5 strap pairs"

# Check a slot against the rows and the fixed cells, and give its row's orientation
# A locked cell keeps the orientation that it is given, and one flipped against
# its row puts its supply pins on the other net's rails.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_boxes [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED} && ![[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    dict lappend fixed_boxes $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
proc slot_orient {x y width} {
  if {[dict exists $::fixed_boxes $y]} {
    foreach box [dict get $::fixed_boxes $y] {
      if {$x < [lindex $box 1] && $x + $width > [lindex $box 0]} {
        return ""
      }
    }
  }
  if {[dict exists $::row_boxes $y]} {
    foreach box [dict get $::row_boxes $y] {
      if {$x >= [lindex $box 0] && $x + $width <= [lindex $box 1]} {
        return [lindex $box 2]
      }
    }
  }
  return ""
}

# Find the nearest free slot beside a strap pair within a window, as {x y gap orientation}
proc strap_slot {x y width rows reach} {
  global spans taken row_dbu site_dbu
  set best {}
  set best_distance 1e30
  set row_y [expr {$y - $y % $row_dbu}]
  for {set index 0} {$index < [llength $spans]} {incr index} {
    lassign [lindex $spans $index] x0 x1 y0 y1
    if {abs($x0 - $x) > $reach} continue
    for {set row [expr {$row_y - $rows * $row_dbu}]} {$row <= $row_y + $rows * $row_dbu} {incr row $row_dbu} {
      if {$row < $y0 || $row + $row_dbu > $y1} continue
      set right [expr {(($x1 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
      set left [expr {($x0 / $site_dbu) * $site_dbu - $width}]
      foreach {candidate gap} [list $right $index $left [expr {$index - 1}]] {
        if {[dict exists $taken [list $gap [expr {$row / $row_dbu}]]]} continue
        set orient [slot_orient $candidate $row $width]
        if {$orient eq ""} continue
        set distance [expr {abs($candidate - $x) + abs($row - $y)}]
        if {$distance < $best_distance} {
          set best [list $candidate $row $gap $orient]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Place the buffers, widening the search where the nearest gaps are taken
set taken {}
set moved 0
set largest 0.0
foreach inst [$block getInsts] {
  if {![regexp {^BUF(x8|x12f)_} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set slot {}
  foreach {rows reach} {4 12 40 60} {
    set slot [strap_slot $x $y $width $rows [ord::microns_to_dbu $reach]]
    if {[llength $slot]} break
  }
  if {![llength $slot]} {
    error "clock: no free slot beside a strap pair for [$inst getName]"
  }
  lassign $slot slot_x slot_y gap orient
  $inst setOrient $orient
  $inst setLocation $slot_x $slot_y
  $inst setPlacementStatus LOCKED
  foreach offset {-1 0 1} {
    dict set taken [list $gap [expr {$slot_y / $row_dbu + $offset}]] 1
  }
  incr moved
  set largest [expr {max($largest, [ord::dbu_to_microns [expr {abs($slot_x - $x) + abs($slot_y - $y)}]])}]
}
puts [format "clock: %d large clock buffers beside strap pairs, moved at most %.1f um" $moved $largest]

# Legalize around the locked buffers and write the database again
detailed_placement
check_placement -verbose

# Check every cell's orientation against its row
# check_placement passes a cell flipped against its row, whose supply pins
# then sit on the other net's rails, as 111 locked buffers of run t15 did.
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set flipped {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock] || ![dict exists $row_orients $y]} continue
  set orient [dict get $row_orients $y]
  if {[$inst getOrient] ni [list $orient [string map {R0 MY MX R180} $orient]]} {
    lappend flipped [$inst getName]
  }
}
if {[llength $flipped]} {
  error "clock: [llength $flipped] cells flipped against their rows: [lrange $flipped 0 9]"
}
puts "clock: every cell lies in its row's orientation"
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build/4_cts_1.odb
progress "wrote $build/4_cts_1.odb with the large clock buffers beside strap pairs"
