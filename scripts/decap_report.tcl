# Decap report

set level $::env(LEVEL)
set odb_file $::env(ODB)
set report_file $::env(REPORT)
set values_file [expr {[info exists ::env(VALUES)] ? $::env(VALUES) : "flow/lib/decap_values.tsv"}]
set reach 5.0

proc fail {text} {
  puts "decap_report: FAIL $text"
  exit 1
}

# Read the decap values per cell and corner
if {![file exists $values_file]} {
  fail "no decap values in $values_file"
}
set handle [open $values_file]
set header ""
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line \t]
  if {$header eq ""} {
    set header $fields
    continue
  }
  if {[llength $fields] != [llength $header]} {
    fail "unparsed line in $values_file: $line"
  }
  set row [dict create]
  foreach key $header value $fields {
    dict set row $key $value
  }
  foreach key {cell corner capacitance_fF leakage_nW} {
    if {![dict exists $row $key]} {
      fail "$values_file has no column $key"
    }
  }
  set values([dict get $row cell],[dict get $row corner]) [list [dict get $row capacitance_fF] [dict get $row leakage_nW]]
  set value_corners([dict get $row corner]) 1
}
close $handle
set corner_names [lsort [array names value_corners]]
if {![llength $corner_names]} {
  fail "no values in $values_file"
}
puts "decap_report: values of [llength [array names values]] cells and corners from $values_file"

# Read the database
source flow/lib/setup.tcl
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the region shapes, as boxes in microns
# The partition's hot spots lie beside the macros, where the insert and
# resolve units sit, and the top's around its large clock buffers and in the
# hub's column between the tile buffers.
set boxes {}
set region_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set shape [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$level eq "aar_partition" && [$master isBlock]} {
    set region_name "within $reach um of a macro"
    lappend boxes $shape
  } elseif {$level eq "hussar_aar" && [regexp {^BUFx(8|12f|16f|24)_} [$master getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set region_name "within $reach um of a large clock buffer"
        lappend boxes $shape
      }
    }
  }
}
if {![llength $boxes]} {
  fail "no region shapes found in $odb_file"
}
set hub_column {}
if {$level eq "hussar_aar"} {
  set east ""
  set west ""
  foreach name {u_hub.u_tile_buffer.u_ram_0.u_macro u_hub.u_tile_buffer.u_ram_1.u_macro} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
    }
    set box [$inst getBBox]
    set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
    set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
  }
  set hub_column [list [expr {$west / double($dbu)}] [expr {$east / double($dbu)}]]
}

# Bucket the region shapes in 10 um bins
set bin 10.0
foreach shape $boxes {
  lassign $shape x0 y0 x1 y1
  for {set column [expr {int(floor(($x0 - $reach) / $bin))}]} {$column <= int(floor(($x1 + $reach) / $bin))} {incr column} {
    for {set row [expr {int(floor(($y0 - $reach) / $bin))}]} {$row <= int(floor(($y1 + $reach) / $bin))} {incr row} {
      lappend bucket($column,$row) $shape
    }
  }
}

proc near_region {x y} {
  global bucket bin reach
  set key [expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]
  if {![info exists bucket($key)]} {
    return 0
  }
  foreach shape $bucket($key) {
    lassign $shape x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0.0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0.0, $y - $y1)}]
    if {hypot($dx, $dy) <= $reach} {
      return 1
    }
  }
  return 0
}

# Count the fill by kind and place
set decap_count [dict create]
foreach area_key {all region hub} {
  set decap_area($area_key) 0.0
  set filler_area($area_key) 0.0
  set decap_instances($area_key) 0
}
foreach corner $corner_names {
  set capacitance($corner) 0.0
  set leakage($corner) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set is_decap [string match DECAP* $name]
  if {!$is_decap && ![string match FILLER* $name]} continue
  set box [$inst getBBox]
  set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu) / $dbu}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set keys {all}
  if {[near_region $x $y]} {
    lappend keys region
  }
  if {[llength $hub_column] && $x >= [lindex $hub_column 0] && $x <= [lindex $hub_column 1]} {
    lappend keys hub
  }
  foreach key $keys {
    if {$is_decap} {
      set decap_area($key) [expr {$decap_area($key) + $area}]
      incr decap_instances($key)
    } else {
      set filler_area($key) [expr {$filler_area($key) + $area}]
    }
  }
  if {!$is_decap} continue
  dict incr decap_count $name
  foreach corner $corner_names {
    if {![info exists values($name,$corner)]} {
      fail "no value for $name at $corner in $values_file"
    }
    lassign $values($name,$corner) cell_capacitance cell_leakage
    set capacitance($corner) [expr {$capacitance($corner) + $cell_capacitance}]
    set leakage($corner) [expr {$leakage($corner) + $cell_leakage}]
  }
}
if {![dict size $decap_count]} {
  fail "no decap cells in $odb_file"
}

# Write the report
set output [open $report_file w]
puts $output "Decap of $level\n\ndatabase  $odb_file\nvalues    $values_file\n"
puts $output [format "%-24s %8s" cell count]
foreach name [lsort [dict keys $decap_count]] {
  puts $output [format "%-24s %8d" $name [dict get $decap_count $name]]
}
puts $output [format "%-24s %8d\n" total $decap_instances(all)]
puts $output [format "%-6s %16s %14s" corner "capacitance (pF)" "leakage (uW)"]
foreach corner $corner_names {
  puts $output [format "%-6s %16.2f %14.2f" $corner [expr {$capacitance($corner) / 1000.0}] [expr {$leakage($corner) / 1000.0}]]
}
puts $output ""
set places [list all "whole core" region $region_name]
if {[llength $hub_column]} {
  lappend places hub [format "hub column, x %.1f to %.1f um" {*}$hub_column]
}
puts $output [format "%-44s %8s %12s %12s %11s" place "decaps" "decap um2" "filler um2" "decap share"]
foreach {key label} $places {
  set fill [expr {$decap_area($key) + $filler_area($key)}]
  puts $output [format "%-44s %8d %12.1f %12.1f %10.1f%%" $label $decap_instances($key) $decap_area($key) $filler_area($key) \
    [expr {$fill > 0 ? 100.0 * $decap_area($key) / $fill : 0.0}]]
}
close $output
puts "decap_report: wrote $report_file"
set handle [open $report_file]
puts [read $handle]
close $handle
