# Static IR estimate

set level $::env(LEVEL)
set stage $::env(IR_STAGE)
set build build/$level
puts "ir_estimate: $level on $stage"

# Typical corner, as at sign-off
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
source flow/lib/macros.tcl
read_corner_views tt
read_db $build/$stage.odb
apply_corner_settings
read_sdc $flow_sdc

# Power virus: every input toggles in half of the cycles
# Tie outputs never toggle, but the default activity would give the shared tie net full switching power.
set_power_activity -input -activity 0.5
set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
if {[llength $ties] > 0} {
  set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -activity 0
}
report_power

# Macro power from the specification
set macro_mw {fakeregfile_128x64 3.0 fakeram_256x128 7.0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# Partitions at their own estimate
set block_total_mw 0.0
if {$level eq "hussar_aar"} {
  set estimate_file [open build/aar_partition/ir_3_place.txt]
  set partition_mw [dict get [read $estimate_file] power_mw]
  close $estimate_file
  foreach name [instances_of_master aar_partition] {
    set_pdnsim_inst_power -inst $name -power [expr {$partition_mw * 1e-3}]
    set block_total_mw [expr {$block_total_mw + $partition_mw}]
  }
  puts "ir_estimate: $partition_mw mW for each partition"
}

# Sources
# The partition is fed over its M7 pins. The top is fed from two rows of bumps at a 50 um pitch,
# alternating VDD and VSS, each over a 16 um pad.
set supply 0.7
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

source scripts/lib/bumps.tcl
foreach net {VDD VSS} voltage [list $supply 0.0] {
  set source_args {-source_type FULL}
  if {$level eq "hussar_aar"} {
    set bump_file $build/bumps_$net.csv
    set bumps [open $bump_file w]
    foreach site [bump_sites $die_width $die_height] {
      lassign $site site_net x y
      if {$site_net eq $net} {
        puts $bumps [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_pad_size $voltage]
      }
    }
    close $bumps
    set source_args [list -vsrc $bump_file]
  }
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net {*}$source_args \
    -voltage_file $build/ir_${stage}_$net.csv
}

# Worst drop at any cell or macro supply pin
set summary {}
foreach net {VDD VSS} reference [list $supply 0.0] {
  set voltages [open $build/ir_${stage}_$net.csv]
  gets $voltages
  set worst 0.0
  while {[gets $voltages line] >= 0} {
    set drop [expr {abs($reference - [lindex [split $line ,] end])}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $voltages
  dict set summary ${net}_drop_pct [format "%.3f" [expr {100.0 * $worst / $supply}]]
}

# Level power with the macros at their specified figures
set power [sta::design_power [sta::cmd_scene]]
set logic_mw [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]
set macro_total_mw 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set macro_total_mw [expr {$macro_total_mw + [dict get $macro_mw $master]}]
  }
}
dict set summary logic_mw [format "%.1f" $logic_mw]
dict set summary power_mw [format "%.1f" [expr {$logic_mw + $macro_total_mw + $block_total_mw}]]

# Compare with the level's share of the drop
set budget_pct [dict get {aar_partition 0.5 hussar_aar 1.9} $level]
dict set summary budget_pct $budget_pct
set summary_file [open $build/ir_$stage.txt w]
puts $summary_file $summary
close $summary_file
puts "ir_estimate: $summary"
foreach net {VDD VSS} {
  if {[dict get $summary ${net}_drop_pct] > $budget_pct} {
    puts "ir_estimate: $net drop over the $budget_pct% budget"
    exit 1
  }
}
puts "ir_estimate: both nets within the $budget_pct% budget"
