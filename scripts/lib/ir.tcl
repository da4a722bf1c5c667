# Static IR analysis at the power virus

source scripts/lib/bumps.tcl

# Supply at the typical corner in V
set supply 0.7

# Macro power from the specification in mW
set macro_mw {fakeregfile_128x64 3.0 fakeram_256x128 7.0}

# Set the power virus, in which every input toggles in half of the cycles
# Tie outputs never toggle, but the default activity would give the shared tie net full switching power.
proc set_virus_activity {} {
  set_power_activity -input -activity 0.5
  set ties [get_cells -hierarchical -filter "ref_name =~ TIE*"]
  if {[llength $ties] > 0} {
    set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -activity 0
  }
}

# Give every macro its specified power and return their sum in mW
proc set_macro_power {} {
  global macro_mw
  set total_mw 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
      set total_mw [expr {$total_mw + [dict get $macro_mw $master]}]
    }
  }
  return $total_mw
}

# Give every partition the power of the partition's own estimate
# Returns the power of one partition and of all of them in mW.
proc set_partition_power {estimate_path} {
  set estimate_file [open $estimate_path]
  set partition_mw [dict get [read $estimate_file] power_mw]
  close $estimate_file
  set total_mw 0.0
  foreach name [instances_of_master aar_partition] {
    set_pdnsim_inst_power -inst $name -power [expr {$partition_mw * 1e-3}]
    set total_mw [expr {$total_mw + $partition_mw}]
  }
  return [list $partition_mw $total_mw]
}

# Analyze one supply net from its sources and write the voltage of every supply pin
# The partition is fed over its M7 pins. The top is fed from two rows of bumps at a 50 um pitch,
# alternating VDD and VSS, each over a 16 um pad, which are written to the bump file.
proc analyze_supply {level net voltage bump_path voltage_path} {
  global bump_pad_size
  set die [[ord::get_db_block] getDieArea]
  set source_args {-source_type FULL}
  if {$level eq "hussar_aar"} {
    set bumps [open $bump_path w]
    foreach site [bump_sites [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] {
      lassign $site site_net x y
      if {$site_net eq $net} {
        puts $bumps [format "%.3f,%.3f,%.1f,%.3f" $x $y $bump_pad_size $voltage]
      }
    }
    close $bumps
    set source_args [list -vsrc $bump_path]
  }
  set_pdnsim_net_voltage -net $net -voltage $voltage
  analyze_power_grid -net $net {*}$source_args -voltage_file $voltage_path
}

# Worst drop at any cell or macro supply pin of a voltage file
# Returns the drop in V and the pin's line of the file.
proc worst_drop {voltage_path reference} {
  set voltages [open $voltage_path]
  gets $voltages
  set worst 0.0
  set worst_line {}
  while {[gets $voltages line] >= 0} {
    set drop [expr {abs($reference - [lindex [split $line ,] end])}]
    if {$drop > $worst} {
      set worst $drop
      set worst_line $line
    }
  }
  close $voltages
  return [list $worst $worst_line]
}

# Power of the level's own cells in mW, without the macros' views
proc logic_power_mw {} {
  set power [sta::design_power [sta::cmd_scene]]
  return [expr {([lindex $power 3] - [lindex $power 19]) * 1e3}]
}
