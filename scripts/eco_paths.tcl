# Timing of a metal-only change's paths

# One corner a session, with the parasitics read before the constraints, as
# sign-off times them. The endpoints are the registers that the changed nets
# reach; the same endpoints are timed on the base, whose nets the change
# does not have, for the comparison.

foreach name {LEVEL CORNER ODB SPEF REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_paths: FAIL $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
puts "eco_paths: $level at $corner, $::env(ODB)"

# Read one corner's views, the database and its wires
read_corner_views $corner
read_db $::env(ODB)
apply_corner_settings
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Find the endpoints that the changed nets reach, or read them
# NETS names a file of changed nets (the stage's list of rerouted nets),
# ENDPOINTS a file of endpoints found on another database.
set endpoints {}
if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set file [open $::env(NETS)]
  set net_names [split [string trim [read $file]] \n]
  close $file
  set block [ord::get_db_block]
  set todo {}
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "eco_paths: FAIL no net $net_name"
      exit 1
    }
    lappend todo $net
  }

  # Follow the loads through gates to register and block pins
  set seen [dict create]
  while {[llength $todo] > 0} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  set endpoints [lmap name $endpoints {string map {\\ {}} $name}]
  set endpoints [lsort -unique $endpoints]
  set file [open $::env(REPORT).endpoints w]
  puts $file [join $endpoints \n]
  close $file
} elseif {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set file [open $::env(ENDPOINTS)]
  set endpoints [split [string trim [read $file]] \n]
  close $file
}
if {[llength $endpoints] == 0} {
  puts "eco_paths: FAIL no endpoints"
  exit 1
}
puts "eco_paths: [llength $endpoints] endpoints"

# Time every endpoint
set report [open $::env(REPORT) w]
puts $report [join {corner endpoint setup_ps hold_ps startpoint_setup} \t]
set missing 0
foreach endpoint $endpoints {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {[llength $pins] != 1} {
    puts "eco_paths: FAIL no pin $endpoint"
    incr missing
    continue
  }
  set setup [find_timing_paths -to $pins -path_delay max]
  if {$setup eq ""} {
    puts "eco_paths: FAIL $endpoint is not timed"
    incr missing
    continue
  }
  set setup_slack [get_property $setup slack]
  set startpoint [get_full_name [get_property $setup startpoint]]
  set hold [find_timing_paths -to $pins -path_delay min]
  if {$hold eq ""} {
    puts "eco_paths: FAIL $endpoint is not timed for hold"
    incr missing
    continue
  }
  set hold_slack [get_property $hold slack]
  set line [format "%s\t%s\t%.1f\t%.1f\t%s" $corner $endpoint $setup_slack $hold_slack $startpoint]
  puts $report $line
  puts "eco_paths: $line"
}
close $report
if {$missing > 0} {
  exit 1
}
