# Static IR drop at a scaled power

set start [clock seconds]
set level $::env(LEVEL)
set net_name $::env(NET)
set odb_file $::env(ODB)
set power_table $::env(POWER_TABLE)
set block_power $::env(BLOCK_POWER)
set scale $::env(SCALE)
set expected_mw $::env(EXPECTED_MW)
set sources $::env(SOURCES)
set out_prefix $::env(OUT_PREFIX)
set supply 0.7

proc progress {text} {
  puts "handoff ir: $::level $::net_name: $text ([expr {[clock seconds] - $::start}] s)"
}

proc stop {text} {
  puts "handoff ir: $::level $::net_name: FAIL $text"
  exit 1
}

# Check the inputs and read the database
foreach path [list $odb_file $power_table] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
file mkdir [file dirname $out_prefix]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  stop "$odb_file has no net $net_name"
}

# Give M8 and M9 10 ohm per um of minimum width
# The kit states no resistance above M7. Sign-off takes this figure, so the run
# repeats its grid, while the flow's own 8.4 and 8.9 ohm per um read about 10%
# less drop at the top.
foreach layer_name {M8 M9} {
  set layer [$tech findLayer $layer_name]
  $layer setResistance [expr {10.0 * [ord::dbu_to_microns [$layer getWidth]]}]
}

# Read the workload's instance power and scale it
# Macros and hardened blocks count with the figure that the sign-off
# configuration adds to each instance (BLOCK_POWER, master and mW).
set table [open $power_table]
gets $table header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  stop "$power_table does not start with instance, cell ... total_w"
}
set instance_power {}
set master_power {}
foreach {master milliwatts} $block_power {
  dict set master_power $master [expr {$milliwatts * 1e-3}]
}
set rows 0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields end]
  if {[dict exists $master_power [lindex $fields 1]]} {
    set watts [expr {$watts + [dict get $master_power [lindex $fields 1]]}]
  }
  if {$watts > 0} {
    dict set instance_power [lindex $fields 0] $watts
  }
  incr rows
}
close $table
progress "$rows instances in $power_table, [dict size $instance_power] with power"

# Set the instance power
set total 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $instance_power $name]} {
    set watts [expr {[dict get $instance_power $name] * $scale}]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    incr matched
  }
}
if {$matched != [dict size $instance_power]} {
  stop "[expr {[dict size $instance_power] - $matched}] instances of $power_table are not in $odb_file"
}
set total_mw [expr {$total * 1e3}]
set expected_total_mw [expr {$expected_mw * $scale}]
if {abs($total_mw - $expected_total_mw) > 1e-3 * $expected_total_mw} {
  stop [format "power adds up to %.3f mW, not %.3f mW (%.3f mW at sign-off times %s)" $total_mw $expected_total_mw $expected_mw $scale]
}
progress [format "%.3f mW on %d instances, %s times the sign-off power of %.3f mW" $total_mw $matched $scale $expected_mw]

# Set the supply voltages
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $supply
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Feed the net at its sources
# A block is fed over its pins on their highest layer, where the level above
# connects, so lower pin shapes become plain wires. The top is fed at its bumps.
set wire [odb::dbSWire_create $net ROUTED]
set top_layer_number 0
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set top_layer_number [expr {max($top_layer_number, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$top_layer_number == 0} {
  stop "$net_name has no pins"
}
set feed_boxes {}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_create $wire $layer {*}$corners STRIPE
      if {$sources eq "" && [$layer getRoutingLevel] == $top_layer_number} {
        lappend feed_boxes [list $layer $corners]
      }
    }
    odb::dbBPin_destroy $pin
  }
}
if {$sources ne ""} {
  foreach source $sources {
    lassign $source layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      stop "no layer $layer_name for the source at $x $y"
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set half [ord::microns_to_dbu 1.0]
    lappend feed_boxes [list $layer [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
  }
  set feed_text "[llength $feed_boxes] bump points of 2 um on [lsort -unique [lmap source $sources {lindex $source 0}]]"
} else {
  set feed_text "[llength $feed_boxes] pin shapes on [[lindex $feed_boxes 0 0] getName]"
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach feed $feed_boxes {
  odb::dbBox_create $pin [lindex $feed 0] {*}[lindex $feed 1]
}
$pin setPlacementStatus FIRM
progress "fed over $feed_text"

# Solve the grid
analyze_power_grid -net $net_name -voltage_file $out_prefix.voltage.csv
progress "wrote $out_prefix.voltage.csv"

# Find the worst drop and the worst instances
set reference [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
set voltages [open $out_prefix.voltage.csv]
gets $voltages
set worst_by_instance {}
set worst 0.0
while {[gets $voltages line] >= 0} {
  set fields [split $line ,]
  set drop [expr {abs($reference - [lindex $fields end])}]
  set instance [lindex $fields 0]
  if {![dict exists $worst_by_instance $instance] || $drop > [dict get $worst_by_instance $instance]} {
    dict set worst_by_instance $instance $drop
  }
  set worst [expr {max($worst, $drop)}]
}
close $voltages
set ranked [lsort -real -decreasing -stride 2 -index 1 $worst_by_instance]
set summary [open $out_prefix.txt w]
puts $summary [format "level %s net %s scale %s power_mw %.3f feed {%s} worst_mv %.4f worst_pct %.5f" \
  $level $net_name $scale $total_mw $feed_text [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}]]

# List the worst instances that draw current, leaving out fillers and taps
set listed 0
foreach {instance drop} $ranked {
  set inst [$block findInst $instance]
  set name [string map {\\ {}} $instance]
  if {$inst eq "NULL" || ![dict exists $instance_power $name]} {
    continue
  }
  puts $summary [format "instance %s %s %.4f" $name [[$inst getMaster] getName] [expr {$drop * 1e3}]]
  if {[incr listed] == 20} {
    break
  }
}
close $summary
progress [format "worst drop %.3f mV (%.4f%% of %.2f V)" [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply]

# Draw the drop on M1 over the layout
# The heat map reads the solution of this session, on a 2 um grid.
set picture $::env(PICTURE)
gui::set_heatmap IRDrop Net $net_name
gui::set_heatmap IRDrop Layer M1
gui::set_heatmap IRDrop GridX 2
gui::set_heatmap IRDrop GridY 2
gui::set_heatmap IRDrop ShowLegend 1
gui::set_heatmap IRDrop rebuild
save_image -resolution $::env(RESOLUTION) \
  -display_option {{Heat Maps/IR Drop} true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $picture
progress "wrote $picture"
