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
source scripts/lib/ir.tcl
read_corner_views tt
read_db $build/$stage.odb
apply_corner_settings
read_sdc $flow_sdc

# Power virus
set_virus_activity
report_power

# Macros at their specified power, partitions at their own estimate
set macro_total_mw [set_macro_power]
set block_total_mw 0.0
if {$level eq "hussar_aar"} {
  lassign [set_partition_power build/aar_partition/ir_3_place.txt] partition_mw block_total_mw
  puts "ir_estimate: $partition_mw mW for each partition"
}

# Analyze both nets from their sources
foreach net {VDD VSS} voltage [list $supply 0.0] {
  analyze_supply $level $net $voltage $build/bumps_$net.csv $build/ir_${stage}_$net.csv
}

# Worst drop at any cell or macro supply pin
set summary {}
foreach net {VDD VSS} reference [list $supply 0.0] {
  set worst [lindex [worst_drop $build/ir_${stage}_$net.csv $reference] 0]
  dict set summary ${net}_drop_pct [format "%.3f" [expr {100.0 * $worst / $supply}]]
}

# Level power with the macros at their specified figures
set logic_mw [logic_power_mw]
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
