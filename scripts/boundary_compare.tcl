# Boundary paths, views against flat

set started [clock seconds]

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Collect the cell views of both levels
# The level settings come first, since they set variables of their own.
set all_vts {}
set all_macros {}
foreach level {aar_partition hussar_aar} {
  source flow/$level/setup.tcl
  set all_vts [lsort -unique [concat $all_vts $vts]]
  set all_macros [lsort -unique [concat $all_macros $macros]]
}
set vts $all_vts
source flow/lib/kit.tcl

set step [setting STEP ""]
set build [setting BUILD build]
set corner [setting CORNER ss]
set mode [setting MODE func]
set count [setting COUNT 20]
set out_dir [setting OUT_DIR $build/hussar_aar/boundary_${mode}_$corner]
set top_netlist [setting TOP_NETLIST $build/hussar_aar/6_final.v]
set top_spef [setting TOP_SPEF $build/hussar_aar/6_final.spef]
set partition_netlist [setting PARTITION_NETLIST $build/aar_partition/6_final.v]
set partition_spef [setting PARTITION_SPEF $build/aar_partition/6_final.spef]
set partition_view [setting PARTITION_VIEW $build/aar_partition/aar_partition_$corner.lib]
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}
set sides {max setup min hold}

proc progress {text} {
  puts "boundary_compare: $::step $::mode $::corner: $text ([expr {[clock seconds] - $::started}] s)"
}

proc stop {text} {
  puts "boundary_compare: $::step $::mode $::corner: FAIL $text"
  exit 1
}

# Check the settings
if {$step ni {inputs flat view partition table}} {
  stop "STEP must be inputs, flat, view, partition or table, not '$step'"
}
if {$corner ni {ss tt ff}} {
  stop "CORNER must be ss, tt or ff, not $corner"
}
if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not $mode"
}
if {![string is integer -strict $count] || $count < 1} {
  stop "COUNT must be a positive number, not $count"
}

proc require {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      stop "cannot read $path"
    }
  }
}

# Run a command and keep its messages
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    puts -nonewline $text
    stop "$command: $result"
  }
  return [list $result $text]
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# One decimal, without a negative zero
proc tenth {value} {
  set text [format %.1f $value]
  return [expr {$text eq "-0.0" ? "0.0" : $text}]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Table rows are tab-separated, one file for each step
proc write_rows {name rows} {
  set file [open $::out_dir/$name.tsv w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
}

proc read_rows {name} {
  set path $::out_dir/$name.tsv
  require [list $path]
  set file [open $path]
  set rows {}
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      lappend rows [split $line \t]
    }
  }
  close $file
  return $rows
}

# Read the Liberty of this corner alone
# A second corner in the session would mix the generated clocks' latencies.
proc read_cells {} {
  global vts cell_libs corner all_macros kit_lib_dir
  suppress_msg 1111
  suppress_msg 1212
  foreach vt $vts {
    foreach lib [dict get $cell_libs $corner $vt] {
      read_liberty $lib
    }
  }
  foreach macro $all_macros {
    read_liberty $kit_lib_dir/$macro.lib
  }
}

# Link a design and accept only missing taps, fillers and decaps
proc link_checked {design} {
  lassign [captured [list link_design $design]] linked text
  foreach line [split $text \n] {
    if {[regexp {module (\S+) not found} $line -> module]} {
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
        stop "no timing view of $module"
      }
    } elseif {[regexp {^(Warning|Error)} $line]} {
      stop "link_design: $line"
    }
  }
}

# Read a SPEF and accept no missing net or pin
proc read_spef_checked {args} {
  lassign [captured [list read_spef {*}$args]] read_ok text
  set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {!$read_ok || [llength $complaints]} {
    stop "read_spef $args: [llength $complaints] complaints, first: [lindex $complaints 0]"
  }
}

# Check that every driver with a load has parasitics
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "cannot read the annotation count"
  }
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set own 1
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set own 0
    } else {
      stop "cannot find the unannotated driver $name"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]] > $own} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] || $partial} {
    stop "[llength $loaded] loaded drivers unannotated (first [lrange $loaded 0 2]) and $partial partly"
  }
}

# Rising clock arrival at a clock pin, late or early, in ps
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return [ps [$path arrival]]
}

# Split a path end into launch clock, data, capture clock and check, in ps
# Launch is the clock arrival at the launching pin, data runs from there to the
# endpoint, capture is the clock arrival at the capturing pin with its edge, and
# check holds setup or hold time, uncertainty and reconvergence pessimism. The
# parts must give the reported slack again.
proc path_parts {path_end side} {
  set path [$path_end path]
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set start_name [get_full_name $start_pin]
  set pins [lmap pin [$path pins] {get_full_name $pin}]
  set index [lsearch -exact $pins $start_name]
  set arrival [ps [$path_end data_arrival_time]]
  if {$index >= 0 && $index + 1 < [llength $pins]} {
    set launch_pin [get_pins [lindex $pins [expr {$index + 1}]]]
    set launch [clock_arrival $launch_pin $side]
  } else {
    set launch [get_property [lindex $points 0] arrival]
  }
  set capture [expr {[ps [[$path_end target_clk_edge] time]] + [ps [$path_end target_clk_delay]]}]
  set required [ps [$path_end data_required_time]]
  set check [expr {$side eq "max" ? $capture - $required : $required - $capture}]
  set slack [ps [$path_end slack]]
  set parts_slack [expr {$side eq "max" ? $capture - $check - $arrival : $arrival - $capture - $check}]
  if {abs($parts_slack - $slack) > 0.05} {
    stop "the parts of the path to [get_full_name [$path_end pin]] give [format %.2f $parts_slack] ps, not [format %.2f $slack]"
  }
  set point_list {}
  foreach point $points {
    lappend point_list [get_full_name [get_property $point pin]] [get_property $point arrival] [$point edge]
  }
  return [dict create slack $slack launch $launch data [expr {$arrival - $launch}] capture $capture \
    check $check start $start_name end [get_full_name [$path_end pin]] points $point_list \
    edge [$path_end end_transition] margin [ps [$path_end margin]]]
}

proc partition_of {pin_name} {
  if {[regexp {^(u_partition_\d+)/} $pin_name -> instance] && $instance in $::partitions} {
    return $instance
  }
  return ""
}

# Boundary pins that a flat path crosses, from the partition pin nets
# Each crossing lies between two leaf pins on either side of a partition edge.
# The partition's side of that net carries the port's name, which names the pin.
proc flat_crossings {point_list} {
  set crossings {}
  set previous ""
  foreach {name arrival edge} $point_list {
    if {$previous ne "" && [partition_of $previous] ne [partition_of $name]} {
      set inside [expr {[partition_of $name] ne "" ? $name : $previous}]
      set instance [partition_of $inside]
      set net [get_full_name [get_nets -of_objects [get_pins $inside]]]
      set boundary [get_pins -quiet $net]
      if {$boundary eq "" || [partition_of $net] ne $instance || [string first / [string range $net [string length $instance/] end]] >= 0} {
        stop "cannot name the partition pin between $previous and $name"
      }
      lappend crossings [get_full_name $boundary]
    }
    set previous $name
  }
  return $crossings
}

# Path direction and table key
# A path that ends inside a partition is keyed by the partition pin it enters,
# which is its endpoint in view-based timing, and any other by its endpoint.
proc direction_of {start end crossings} {
  set from [expr {[partition_of $start] eq "" ? "hub" : "partition"}]
  set to [expr {[partition_of $end] eq "" ? "hub" : "partition"}]
  set key [expr {$to eq "partition" ? [lindex $crossings end] : $end}]
  return [list "$from to $to" $key]
}

# Median register clock latency of the top and of each partition, in ps
# SRAM clock pins are left out, as in the top's clock-tree stage.
proc register_latencies {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne "clk"} continue
    dict for {pin corners} $pins {
      if {[string match fake* [get_property [$pin instance] ref_name]]} continue
      set instance [partition_of [get_full_name $pin]]
      dict lappend groups [expr {$instance eq "" ? "top" : $instance}] [ps [lindex [dict values $corners] 0]]
    }
  }
  return $groups
}

# Clock tree latency that a partition view gives, in ps
proc view_tree_latency {path type} {
  set file [open $path]
  set text [read $file]
  close $file
  set pattern [string cat "timing_type : $type;" {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $text -> latency]} {
    stop "no $type in $path"
  }
  return $latency
}

file mkdir $out_dir
progress "build $build, results in $out_dir"

if {$step eq "inputs"} {
  require [list $top_netlist $top_spef $partition_netlist $partition_spef $partition_view \
    constraints/hussar_aar/$mode.sdc constraints/aar_partition/views.sdc]
  progress "every input readable"
}

if {$step eq "flat"} {
  require [list $top_netlist $partition_netlist $top_spef $partition_spef constraints/hussar_aar/$mode.sdc]
  read_cells

  # Read and link both levels
  progress "reading $partition_netlist and $top_netlist"
  read_verilog $partition_netlist
  read_verilog $top_netlist
  link_checked hussar_aar
  foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} {
      stop "the top has no $instance"
    }
  }
  set open_pins {}
  foreach pin [get_pins [lmap instance $partitions {string cat $instance /*}]] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      lappend open_pins [get_full_name $pin]
    }
  }
  if {[llength $open_pins]} {
    stop "[llength $open_pins] partition pins are open, so the partition netlist's ports do not match the top, first [lrange $open_pins 0 2]"
  }

  # Read the parasitics, each partition by its instance path
  # They come ahead of the SDC, whose mean clock arrival must count the wires.
  # Each file is read once, as scripts/flat_timing.tcl does.
  progress "reading $top_spef and $partition_spef for each partition"
  read_spef_checked $top_spef
  foreach instance $partitions {
    read_spef_checked -path $instance $partition_spef
  }
  check_annotation

  # Constraints of the mode and the partitions' own
  set ::clock_tree_built 1
  read_sdc constraints/hussar_aar/$mode.sdc
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
  if {$mode eq "shift"} {
    set inner_flops [get_cells -quiet -filter "ref_name =~ SDFH*" u_partition_*/*]
    if {![llength $inner_flops]} {
      stop "no scan flops inside the partitions"
    }
    set_case_analysis 1 [get_pins -of_objects $inner_flops -filter "lib_pin_name == SE"]
  }

  # Register latencies
  set clock_rows {}
  dict for {group values} [register_latencies] {
    lappend clock_rows [list flat $group [format %.1f [median $values]] [llength $values]]
    progress [format "clk reaches %d registers of %s, median latency %.1f ps" [llength $values] $group [median $values]]
  }
  write_rows flat_clock $clock_rows

  # Worst boundary paths of each check
  set rows {}
  set inputs [get_pins -filter "direction == input" [lmap instance $partitions {string cat $instance /*}]]
  set outputs [get_pins -filter "direction == output" [lmap instance $partitions {string cat $instance /*}]]
  foreach {side check} $sides {
    set kept {}
    foreach {label pins} [list inputs $inputs outputs $outputs] {
      progress "$check paths through partition $label"
      set path_ends [find_timing_paths -through $pins -path_delay $side -group_path_count [expr {50 * $count}] \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
      foreach path_end $path_ends {
        set parts [path_parts $path_end $side]
        set crossings [flat_crossings [dict get $parts points]]
        lassign [direction_of [dict get $parts start] [dict get $parts end] $crossings] direction key
        if {[dict exists $kept $direction $key]} continue
        if {[dict exists $kept $direction] && [dict size [dict get $kept $direction]] >= $count} continue
        dict set kept $direction $key 1
        lappend rows [list $check $direction $key [dict get $parts slack] [dict get $parts launch] [dict get $parts data] \
          [dict get $parts capture] [dict get $parts check] [dict get $parts start] [dict get $parts end] [join $crossings " "]]
      }
    }
    dict for {direction keys} $kept {
      progress "$check: [dict size $keys] $direction endpoints kept"
    }
  }
  write_rows flat $rows
  progress "wrote [llength $rows] rows"
}

if {$step eq "view"} {
  require [list $top_netlist $top_spef $partition_view constraints/hussar_aar/$mode.sdc]
  set flat_rows [read_rows flat]
  read_cells
  read_liberty $partition_view

  # Read and link the top with its partition view
  progress "reading $top_netlist with $partition_view"
  read_verilog $top_netlist
  link_checked hussar_aar

  # Read the parasitics before and after the SDC, as sign-off does
  # The SDC asks for clock arrivals, and the timer then keeps each net's reduced
  # model, which its later set_load does not reach until the SPEF is read again.
  read_spef_checked $top_spef
  set ::clock_tree_built 1
  read_sdc constraints/hussar_aar/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef_checked $top_spef
  check_annotation

  # Register latencies and the partitions' clock pins
  set clock_rows {}
  set tree_max [view_tree_latency $partition_view max_clock_tree_path]
  set tree_min [view_tree_latency $partition_view min_clock_tree_path]
  dict for {group values} [register_latencies] {
    lappend clock_rows [list view $group [format %.1f [median $values]] [llength $values]]
  }
  foreach instance $partitions {
    set pin [get_pins $instance/clk]
    set arrival [expr {([clock_arrival $pin min] + [clock_arrival $pin max]) / 2}]
    lappend clock_rows [list pin $instance [format %.1f $arrival] 1]
    lappend clock_rows [list clk_slew_max $instance [format %.2f [get_property $pin slew_max_rise]] 1]
    lappend clock_rows [list clk_slew_min $instance [format %.2f [get_property $pin slew_min_rise]] 1]
    progress [format "%s/clk at %.1f ps, with the view's tree %.1f to %.1f ps" $instance $arrival \
      [expr {$arrival + $tree_min}] [expr {$arrival + $tree_max}]]
  }
  lappend clock_rows [list tree min [format %.1f $tree_min] 1] [list tree max [format %.1f $tree_max] 1]
  write_rows view_clock $clock_rows

  # Time each flat path through the same pins
  set rows {}
  set needs {}
  foreach row $flat_rows {
    lassign $row check direction key flat_slack launch data capture check_part start end crossings
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set start_instance [partition_of $start]
    if {$start_instance ne ""} {
      set from [get_cells $start_instance]
    } elseif {[get_ports -quiet $start] ne ""} {
      set from [get_ports $start]
    } else {
      set from [get_cells [file dirname $start]]
    }
    set through {}
    if {[partition_of $end] ne ""} {
      set to [get_pins [lindex $crossings end]]
      set crossings [lrange $crossings 0 end-1]
    } elseif {[get_ports -quiet $end] ne ""} {
      set to [get_ports $end]
    } else {
      set to [get_pins $end]
    }
    foreach pin $crossings {
      lappend through -through [get_pins $pin]
    }
    set path_ends [find_timing_paths -from $from {*}$through -to $to -path_delay $side -group_path_count 1]
    if {![llength $path_ends]} {
      lappend rows [list $check $direction $key none]
      continue
    }
    set parts [path_parts [lindex $path_ends 0] $side]

    # Output arc of a launching partition, with the load the top gives it
    set output_arc ""
    set output_pin ""
    set output_edge ""
    if {$start_instance ne ""} {
      lassign [dict get $parts points] output_pin output_arrival output_edge
      set output_arc [expr {$output_arrival - [dict get $parts launch]}]
      set net [get_nets -of_objects [get_pins $output_pin]]
      set load [expr {[sta::capacitance_sta_ui [sta::Net_capacitance $net [sta::cmd_scene] max]]}]
      set port [string range $output_pin [string length $start_instance/] end]
      set output_edge [expr {$output_edge eq "^" ? "rise" : "fall"}]
      dict set needs [list out $port $output_edge max] [format %.4f $load]
    }

    # Check arc of a capturing partition
    set input_edge ""
    if {[partition_of $end] ne ""} {
      set input_edge [expr {[dict get $parts edge] eq "^" ? "rise" : "fall"}]
      set port [string range $key [string length [partition_of $key]/] end]
      # The pin's slew at the top, the worst of the instances that need the arc
      set slew [get_property [get_pins $key] slew_${side}_$input_edge]
      set need [list in $port $input_edge $side]
      if {![dict exists $needs $need] || $slew > [dict get $needs $need]} {
        dict set needs $need [format %.2f $slew]
      }
    }
    lappend rows [list $check $direction $key [dict get $parts slack] [dict get $parts launch] [dict get $parts data] \
      [dict get $parts capture] [dict get $parts check] [dict get $parts start] [dict get $parts end] \
      [dict get $parts margin] $output_pin $output_arc $output_edge $input_edge]
  }
  write_rows view $rows
  write_rows needs [lmap {need load} $needs {list {*}$need $load}]
  progress "wrote [llength $rows] rows, [dict size $needs] partition arcs to split"
}

if {$step eq "partition"} {
  set views_sdc constraints/aar_partition/views.sdc
  require [list $partition_netlist $partition_spef $views_sdc]
  set needs [read_rows needs]
  read_cells
  read_verilog $partition_netlist
  link_checked aar_partition

  # Time the partition as its views are written, at the top's slews and loads
  # The views keep the derates of the partition's clocks.sdc: an output arc of
  # a view is 1.05 times the same arc timed alone without derates. Each check arc
  # is timed at the slew that the top gives the pin and the clock pin (the mean
  # of the four partitions), where the view's table is read. The SPEF is read
  # after the loads, because a later set_load is not timed until it is read again.
  # The SDC's driving cell is left out, since it overrides set_input_transition.
  set ::clock_tree_built 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $views_sdc
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  set_propagated_clock [all_clocks]
  set_load 0 [all_inputs]
  foreach need $needs {
    lassign $need kind port edge side value
    if {$kind eq "out"} {
      set_load $value [get_ports $port]
    } else {
      set_input_transition -$edge -$side $value [get_ports $port]
    }
  }
  foreach side {max min} {
    set slews {}
    foreach row [read_rows view_clock] {
      if {[lindex $row 0] eq "clk_slew_$side"} {
        lappend slews [lindex $row 2]
      }
    }
    if {[llength $slews] != [llength $partitions]} {
      stop "view_clock holds [llength $slews] clock pin slews at $side, not [llength $partitions]"
    }
    set sum 0.0
    foreach slew $slews {
      set sum [expr {$sum + $slew}]
    }
    set clock_slew [expr {$sum / [llength $slews]}]
    set_input_transition -$side $clock_slew [get_ports clk]
    progress [format "clk slew %.1f ps at %s" $clock_slew $side]
  }
  read_spef_checked $partition_spef
  check_annotation

  # Register latencies of the partition alone
  set values [dict get [register_latencies] top]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set sorted [lsort -real $values]
  progress [format "%d registers from clk at the top's slew, latency %.1f to %.1f ps, median %.1f ps, mean %.1f ps" \
    [llength $values] [lindex $sorted 0] [lindex $sorted end] [median $values] $mean]
  write_rows partition_clock [list [list alone median [format %.1f [median $values]] [llength $values]] \
    [list alone mean [format %.1f $mean] [llength $values]] [list alone least [format %.1f [lindex $sorted 0]] 1] \
    [list alone largest [format %.1f [lindex $sorted end]] 1]]

  # Split each arc into the partition's clock and data
  set rows {}
  foreach need $needs {
    lassign $need kind port edge side load
    if {$kind eq "in"} {
      set path_end [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side] 0]
      if {$path_end eq ""} {
        stop "no $side path from $port"
      }
      set points [get_property $path_end points]
      set data [expr {[ps [$path_end data_arrival_time]] - [get_property [lindex $points 0] arrival]}]
      set clock [ps [$path_end target_clk_delay]]
      set margin [ps [$path_end margin]]
      set arc [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
      lappend rows [list $kind $port $edge $side $clock $data $margin $arc [get_full_name [$path_end pin]]]
    } else {
      set path_end [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
      if {$path_end eq ""} {
        stop "no path to $port"
      }
      set parts [path_parts $path_end max]
      set arrival [expr {[dict get $parts launch] + [dict get $parts data]}]
      lappend rows [list $kind $port $edge $side [dict get $parts launch] [dict get $parts data] 0 $arrival [dict get $parts start]]
    }
  }
  write_rows partition $rows
  progress "wrote [llength $rows] arcs"
}

if {$step eq "table"} {
  set flat_rows [read_rows flat]
  set view_rows [read_rows view]
  set arcs {}
  foreach row [read_rows partition] {
    lassign $row kind port edge side clock data margin arc register
    dict set arcs [list $kind $port $edge $side] [list $clock $data $margin $arc]
  }
  set views {}
  foreach row $view_rows {
    dict set views [lrange $row 0 2] $row
  }

  # Split the partition's part of each view-based path
  # A capturing partition's check arc is its data delay less its clock latency
  # plus setup (or the reverse plus hold), so its clock joins capture and its
  # data joins data. A launching partition's output arc, which the top derates,
  # is split in the ratio of its clock latency to the whole arc.
  set table {}
  set mismatches 0
  set largest_mismatch 0.0
  foreach row $flat_rows {
    lassign $row check direction key flat_slack flat_launch flat_data flat_capture flat_check start end crossings
    set side [expr {$check eq "setup" ? "max" : "min"}]
    if {![dict exists $views [list $check $direction $key]]} {
      stop "no view-based row for $check $key"
    }
    set view [dict get $views [list $check $direction $key]]
    if {[lindex $view 3] eq "none"} {
      lappend table [list $check $direction $key none [tenth $flat_slack] "" "" "" "" "" "no view-based path"]
      continue
    }
    lassign $view - - - view_slack launch data capture check_part view_start view_end margin output_pin output_arc output_edge input_edge
    set note ""
    if {$output_pin ne ""} {
      set port [string range $output_pin [string length [partition_of $output_pin]/] end]
      if {![dict exists $arcs [list out $port $output_edge max]]} {
        stop "no split of the output arc of $port"
      }
      lassign [dict get $arcs [list out $port $output_edge max]] alone_clock alone_data - alone_arc
      set scale [expr {$output_arc / $alone_arc}]
      set launch [expr {$launch + $scale * $alone_clock}]
      set data [expr {$data - $scale * $alone_clock}]
      append note [format "output arc x%.3f " $scale]
    }
    if {$input_edge ne ""} {
      set port [string range $key [string length [partition_of $key]/] end]
      if {![dict exists $arcs [list in $port $input_edge $side]]} {
        stop "no split of the $check arc of $port"
      }
      lassign [dict get $arcs [list in $port $input_edge $side]] alone_clock alone_data alone_margin alone_arc
      set capture [expr {$capture + $alone_clock}]
      set data [expr {$data + $alone_data}]
      set check_part [expr {$side eq "max" ? $check_part - $alone_data + $alone_clock : $check_part - $alone_clock + $alone_data}]
      if {abs($alone_arc - $margin) > $largest_mismatch} {
        set largest_mismatch [expr {abs($alone_arc - $margin)}]
      }
      if {abs($alone_arc - $margin) > 1.0} {
        incr mismatches
        append note [format "arc %.1f, alone %.1f " $margin $alone_arc]
      }
    }

    # Each part's share of flat slack less view-based slack
    set sign [expr {$side eq "max" ? -1 : 1}]
    set launch_share [expr {$sign * ($flat_launch - $launch)}]
    set data_share [expr {$sign * ($flat_data - $data)}]
    set capture_share [expr {-$sign * ($flat_capture - $capture)}]
    set check_share [expr {-($flat_check - $check_part)}]
    set difference [expr {$flat_slack - $view_slack}]
    if {abs($launch_share + $data_share + $capture_share + $check_share - $difference) > 0.1} {
      stop "the parts of $check $key do not add up to the difference"
    }
    lappend table [list $check $direction $key [tenth $view_slack] [tenth $flat_slack] [tenth $difference] \
      [tenth $launch_share] [tenth $data_share] [tenth $capture_share] [tenth $check_share] [string trim $note]]
  }

  # Print the table and the clock summary
  set lines {}
  lappend lines "Boundary paths of hussar_aar, $mode at $corner: view-based against flat slack in ps"
  lappend lines ""
  lappend lines "flat timing    $top_netlist and $partition_netlist, $top_spef and $partition_spef"
  lappend lines "view-based     $top_netlist with $partition_view"
  lappend lines "The shares split flat less view-based slack into launch clock, data path, capture clock and check"
  lappend lines "(setup or hold time, uncertainty, reconvergence pessimism), and add up to the difference."
  lappend lines ""
  set widths {6 18 52 8 8 8 8 8 8 8 0}
  set header {check direction "endpoint or partition pin" view flat diff launch data capture check note}
  foreach rows [list [list $header] $table] {
    foreach row $rows {
      set text ""
      foreach value $row width $widths {
        if {$width} {
          append text [format "%-${width}s " $value]
        } else {
          append text $value
        }
      }
      lappend lines [string trimright $text]
    }
  }
  lappend lines ""
  set latencies {}
  foreach name {flat_clock view_clock partition_clock} {
    foreach row [read_rows $name] {
      dict set latencies [lindex $row 0] [lindex $row 1] [lindex $row 2]
    }
  }
  lappend lines "Register clock latency (median, ps): flat, top [dict get $latencies flat top]"
  foreach instance $partitions {
    set pin [dict get $latencies pin $instance]
    lappend lines [format "  %s: clk pin %.1f, registers flat %.1f, the view's tree gives %.1f to %.1f, alone from the pin %.1f" \
      $instance $pin [dict get $latencies flat $instance] [expr {$pin + [dict get $latencies tree min]}] \
      [expr {$pin + [dict get $latencies tree max]}] [expr {$pin + [dict get $latencies alone median]}]]
  }
  lappend lines "Partition alone from clk at the top's slew: median [dict get $latencies alone median], mean [dict get $latencies alone mean],\
 [dict get $latencies alone least] to [dict get $latencies alone largest] ps; its view's tree [dict get $latencies tree min] to [dict get $latencies tree max] ps"
  if {$mismatches} {
    lappend lines [format "%d check arcs differ by over 1 ps from the partition timed alone, by up to %.1f ps" $mismatches $largest_mismatch]
  }
  set report $out_dir/boundary_compare.txt
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  progress "wrote $report"
}
