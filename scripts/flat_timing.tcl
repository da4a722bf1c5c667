# Flat timing across the hierarchy

set start [clock seconds]

# Collect the cell views of both levels
# The level settings are read first, since they set variables of their own.
set all_vts {}
set all_macros {}
foreach level {aar_partition hussar_aar} {
  source flow/$level/setup.tcl
  set all_vts [lsort -unique [concat $all_vts $vts]]
  set all_macros [lsort -unique [concat $all_macros $macros]]
}
set vts $all_vts
source flow/lib/kit.tcl
source scripts/lib/spares.tcl
source scripts/lib/clear_arcs.tcl

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set corner [setting CORNER ss]
set mode [setting MODE func]
set build [setting BUILD_DIR build]
set top_netlist [setting TOP_NETLIST $build/hussar_aar/6_final.v]
set partition_netlist [setting PARTITION_NETLIST $build/aar_partition/6_final.v]
# The kit has one set of extraction rules, so one SPEF serves every corner. A path may name the corner as {corner}.
set top_spef [string map [list \{corner\} $corner] [setting TOP_SPEF $build/hussar_aar/6_final.spef]]
set partition_spef [string map [list \{corner\} $corner] [setting PARTITION_SPEF $build/aar_partition/6_final.spef]]
set out_dir [setting OUT_DIR $build/hussar_aar]
set parasitics [setting PARASITICS spef]
set clocks [setting CLOCKS propagated]
set path_count [setting PATH_COUNT 20]
# off leaves the set and clear arcs off in the reset ports' check, which then fails
set clear_arcs [setting CLEAR_ARCS on]
set session ${mode}_$corner
set partitions {u_partition_0 u_partition_1 u_partition_2 u_partition_3}

proc progress {text} {
  puts "flat_timing: $::session: $text ([expr {[clock seconds] - $::start}] s)"
}

proc stop {text} {
  puts "flat_timing: $::session: FAIL $text"
  file delete {*}[glob -nocomplain $::out_dir/flat_partition_$::session.*]
  exit 1
}

# Run a command and keep its messages
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    stop "$command: $result"
  }
  return [list $result $text]
}

# Check the settings and inputs
if {$corner ni {ss ff}} {
  stop "CORNER must be ss or ff, not $corner"
}
if {$mode ni {func shift capture}} {
  stop "MODE must be func, shift or capture, not $mode"
}
if {![string is integer -strict $path_count] || $path_count < 1} {
  stop "PATH_COUNT must be a positive number, not $path_count"
}
if {$clear_arcs ni {on off}} {
  stop "CLEAR_ARCS must be on or off, not $clear_arcs"
}
if {$parasitics ni {spef none}} {
  stop "PARASITICS must be spef or none, not $parasitics"
}
if {$clocks ni {propagated ideal}} {
  stop "CLOCKS must be propagated or ideal, not $clocks"
}
set inputs [list $top_netlist $partition_netlist constraints/hussar_aar/$mode.sdc]
if {$parasitics eq "spef"} {
  lappend inputs $top_spef $partition_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
file mkdir $out_dir
progress "top $top_netlist, partition $partition_netlist"
if {$parasitics eq "spef"} {
  progress "parasitics $top_spef, $partition_spef"
} else {
  progress "no parasitics read (PARASITICS=none), wires count as zero"
}

# Read the Liberty of this corner alone
# A second corner in the session would mix the generated clocks' latencies.
progress "reading Liberty at $corner for [join $vts {, }] and [join $all_macros {, }]"
suppress_msg 1111
suppress_msg 1212
foreach vt $vts {
  foreach lib [dict get $cell_libs $corner $vt] {
    read_liberty $lib
  }
}
# The macros have a typical view only, which the derates below cover
foreach macro $all_macros {
  read_liberty $kit_lib_dir/$macro.lib
}

# Give the partition's netlist bus ports
# write_verilog declares every bus bit of the partition as an escaped port of
# its own (\in_pixel[0] ), while the top connects whole buses as its abstract
# has them, which would leave those pins open. A copy of the partition's
# netlist therefore declares the buses.
set file [open $partition_netlist]
set text [read $file]
close $file
if {![regexp -indices {module\s+aar_partition\s*\(([^;]*)\);} $text match port_range]} {
  stop "$partition_netlist has no module aar_partition"
}
set buses {}
set ports {}
foreach port [split [string range $text {*}$port_range] ,] {
  set port [string trim $port]
  if {[regexp {^\\(\w+)\[(\d+)\]$} $port -> name bit]} {
    dict lappend buses $name $bit
    set port $name
  }
  if {$port ni $ports} {
    lappend ports $port
  }
}
set renames {}
set declared {}
dict for {name bits} $buses {
  set width [llength $bits]
  set bits [lsort -integer $bits]
  if {$bits ne [lsearch -all $bits *]} {
    stop "the partition's port bits of $name are not 0 to [expr {$width - 1}]"
  }
  foreach bit $bits {
    lappend renames "\\$name\[$bit\] " "$name\[$bit\] "
  }
}
set lines {}
foreach line [split [string range $text [expr {[lindex $match 1] + 1}] end] \n] {
  if {[regexp {^\s*(input|output|inout)\s+\\(\w+)\[(\d+)\]\s*;} $line -> direction name bit]} {
    if {$name ni $declared} {
      lappend lines " $direction \[[expr {[llength [dict get $buses $name]] - 1}]:0\] $name;"
      lappend declared $name
    }
    continue
  }
  lappend lines $line
}
set flat_partition $out_dir/flat_partition_$session.v
set file [open $flat_partition w]
puts $file "[string range $text 0 [expr {[lindex $port_range 0] - 1}]][join $ports {, }]);"
puts -nonewline $file [string map $renames [join $lines \n]]
close $file
unset text lines
progress "partition ports grouped into [dict size $buses] buses"

# Check the top's partitions
set file [open $top_netlist]
set instances [lsort [lmap {all name} [regexp -all -inline {\n\s*aar_partition\s+(\S+)\s*\(} [read $file]] {set name}]]
close $file
if {$instances ne $partitions} {
  stop "the top instantiates aar_partition as $instances, not $partitions"
}

# Read and link both levels
progress "reading netlists and linking hussar_aar"
read_verilog $flat_partition
read_verilog $top_netlist
lassign [captured {link_design hussar_aar}] linked link_text
file delete $flat_partition
foreach line [split $link_text \n] {
  if {[regexp {module (\S+) not found} $line -> module]} {
    # Taps, fillers and decaps have no Liberty and no timing
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      stop "no timing view of $module"
    }
  } elseif {[regexp {^(Warning|Error)} $line]} {
    stop "link_design: $line"
  }
}
set open_pins {}
foreach pin [get_pins [lmap instance $partitions {string cat $instance /*}]] {
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    lappend open_pins [get_full_name $pin]
  }
}
if {[llength $open_pins]} {
  stop "[llength $open_pins] partition pins are open: [lrange $open_pins 0 4]"
}
set leaf_count [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]]
progress "linked $leaf_count leaf cells, every pin of the four partitions connected"

# Recognise the isolated spare flops
set spare_flops {}
set spare_clock_pins {}
foreach flop [get_cells -filter "ref_name =~ SDFH*" {* u_partition_*/*}] {
  if {[isolated_spare $flop]} {
    dict set spare_flops [get_full_name $flop] 1
    dict set spare_clock_pins [get_full_name [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]] 1
  }
}
progress "[dict size $spare_flops] isolated spare flops, off the chains with a tied clock"

# Leave the isolated spare flops out of a list of flops
proc without_spares {flops} {
  set kept {}
  foreach flop $flops {
    if {![dict exists $::spare_flops [get_full_name $flop]]} {
      lappend kept $flop
    }
  }
  return $kept
}

# Read the parasitics, each partition by its instance path
# They come ahead of the SDC, whose mean clock arrival must count the wires.
# Each file is read once, because a second read of the same SPEF in one
# session made paths inside the partitions about 170 ps slower. The
# partition's SPEF names its bus ports escaped (in_pixel\[0\]), which no
# longer match the bus bits of its netlist, so a copy names them plainly.
if {$parasitics eq "spef"} {
  set file [open $partition_spef]
  set text [read $file]
  close $file
  set pattern "(^|\\s)([join [dict keys $buses] |])\\\\\\\[(\\d+)\\\\\\\](?=\[\\s:\]|\$)"
  set renamed [regsub -all -line $pattern $text {\1\2[\3]} text]
  set flat_spef $out_dir/flat_partition_$session.spef
  set file [open $flat_spef w]
  puts -nonewline $file $text
  close $file
  unset text
  progress "$renamed port names of the partition's SPEF made plain"
  foreach {path spef} [list {} $top_spef {*}[concat {*}[lmap instance $partitions {list $instance $flat_spef}]]] {
    progress "read_spef [expr {$path eq {} ? {} : "-path $path "}]$spef"
    set command [expr {$path eq "" ? [list read_spef $spef] : [list read_spef -path $path $spef]}]
    lassign [captured $command] read_ok spef_text
    if {!$read_ok} {
      stop "read_spef failed on [expr {$path eq "" ? $top_spef : $partition_spef}]"
    }
    set complaints [regexp -all -inline -line {^(?:Warning|Error).*$} $spef_text]
    if {[llength $complaints]} {
      set source [expr {$path eq "" ? $top_spef : "$partition_spef at $path"}]
      stop "[llength $complaints] nets or pins of $source not found, first: [lindex $complaints 0]"
    }
  }
  file delete $flat_spef
}

# Count the unannotated drivers that have a load
# An input port that nothing reads has no net and needs no parasitics.
if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "cannot read the annotation count"
  }
  set loaded {}
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set own 1
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set own 0
    } else {
      stop "cannot find the unannotated driver $name"
    }
    # A pin without a net gives the net NULL
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]] > $own} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    stop "[llength $loaded] loaded drivers unannotated (first [lrange $loaded 0 2]) and $partial partly annotated"
  }
  set annotation_text "every loaded driver annotated ($unloaded drivers without load)"
  progress $annotation_text
} else {
  set annotation_text "no parasitics"
}

# Read the constraints of the mode
# The partitions' clock inputs are held at 0 while the SDC is read, so that
# its port budgets count from the mean clock arrival at the top's own
# registers, as in the top's sign-off, where each partition is a timing view.
# Over all registers the mean falls some 45 ps earlier and shifts every port
# path. Case analysis is used, because with the pins disabled instead,
# OpenSTA went on to report every register behind them as unclocked.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
set clock_entries [get_pins -of_objects [get_nets [lmap instance $partitions {string cat $instance /clk}]] \
  -filter "direction == input && is_hierarchical == 0"]
foreach instance $partitions {
  if {![llength [lsearch -all -glob [lmap pin $clock_entries {get_full_name $pin}] $instance/*]]} {
    stop "the clock of $instance reaches no cell"
  }
}
progress "reading constraints/hussar_aar/$mode.sdc, $clocks clocks"
set_case_analysis 0 $clock_entries
captured [list read_sdc constraints/hussar_aar/$mode.sdc]
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
  set top_means [lmap clock {clk ring_clk} {mean_clock_arrival $clock}]
}
unset_case_analysis $clock_entries

# Check the port reference pins
if {$clocks eq "propagated"} {
  set references {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock name
    if {[string match u_partition_* $name]} {
      stop "the port budgets of $clock count from $name inside a partition"
    }
    dict set references $clock $name
  }
  foreach clock {clk ring_clk} mean $top_means {
    if {![dict exists $references $clock]} {
      stop "the SDC gave the ports of $clock no reference pin"
    }
    progress [format "ports of %s count from %s, mean arrival %.1f ps at the top's registers, %.1f ps at all" \
      $clock [dict get $references $clock] $mean [mean_clock_arrival $clock]]
  }
}

# Add the partition's own constraints
# The top's SDC names only its own instances, so the partition's register
# files get their typical-view derate here, as in the partition's clocks.sdc.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
if {$mode eq "shift"} {
  # Hold the partitions' scan flops in shift, as the partition's shift.sdc does
  set inner_flops [without_spares [get_cells -quiet -filter "ref_name =~ SDFH*" u_partition_*/*]]
  if {![llength $inner_flops]} {
    stop "no scan flops inside the partitions"
  }
  set_case_analysis 1 [get_pins -of_objects $inner_flops -filter "lib_pin_name == SE"]
  progress "scan enable held at 1 on [llength $inner_flops] scan flops inside the partitions"
}

# Check that the core clock reaches every copy
set clocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[regexp {^(u_partition_\d)/} [get_full_name $pin] -> instance]} {
    dict incr clocked $instance
  }
}
foreach instance $partitions {
  if {![dict exists $clocked $instance]} {
    stop "clk reaches no register inside $instance"
  }
}
progress "clk reaches [join [lmap instance $partitions {dict get $clocked $instance}] {, }] registers in the partitions"

# Count the unclocked registers and the unconstrained endpoints
# A clock gate whose test enable is held at 1 passes no rising edge in
# OpenSTA, which leaves its registers clocked but their inputs unconstrained.
# The isolated spare flops' tied clock pins are left out of the count.
lassign [captured {check_setup -verbose -no_clock -unconstrained_endpoints}] result setup_text
set counted {unclocked 0 unconstrained 0}
set listed {unclocked {} unconstrained {}}
set heading ""
foreach line [split [string trim $setup_text] \n] {
  if {[regexp {There (?:is|are) (\d+) unclocked} $line -> count]} {
    set heading unclocked
    dict set counted $heading $count
  } elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set heading unconstrained
    dict set counted $heading $count
  } elseif {$heading ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict lappend listed $heading $pin
  } else {
    stop "cannot read check_setup: $line"
  }
}
foreach heading {unclocked unconstrained} {
  if {[llength [dict get $listed $heading]] != [dict get $counted $heading]} {
    stop "check_setup counts [dict get $counted $heading] $heading pins and lists [llength [dict get $listed $heading]]"
  }
}
set unclocked_pins {}
foreach pin [dict get $listed unclocked] {
  if {![dict exists $spare_clock_pins $pin]} {
    lappend unclocked_pins $pin
  }
}
set unclocked [llength $unclocked_pins]
set unconstrained [dict get $counted unconstrained]
progress "$unclocked register clock pins without a clock, $unconstrained unconstrained endpoints, [expr {[dict get $counted unclocked] - $unclocked}] tied spare clock pins left out"
foreach pin [lrange $unclocked_pins 0 4] {
  progress "no clock at $pin"
}

# Start the report and the figures
set report $out_dir/flat_timing_$session.rpt
set rows $out_dir/flat_timing_$session.rows
file delete $report $rows
set row_lines [list "top netlist\t$top_netlist" "partition netlist\t$partition_netlist"]
if {$parasitics eq "spef"} {
  lappend row_lines "top SPEF\t$top_spef" "partition SPEF\t$partition_spef, read for each instance"
}
lappend row_lines "annotation\t$annotation_text" "clocks\t$clocks" "leaf cells\t$leaf_count" "unclocked\t$unclocked" \
  "unconstrained\t$unconstrained"

# Write a heading into the report
proc section {title} {
  set file [open $::report a]
  puts $file "\n== $title\n"
  close $file
}

# Describe path ends, one line each
# A path end lives only until the next path search, so each is read at once.
proc describe {path_ends} {
  lmap path_end $path_ends {
    format "%12.1f  %s <- %s" [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [$path_end pin]] [get_full_name [[[$path_end path] start_path] pin]]
  }
}

# List described path ends into the report, worst first
proc list_ends {title lines} {
  section $title
  set file [open $::report a]
  puts $file [format "%12s  %s" "slack (ps)" "endpoint <- startpoint"]
  puts $file [expr {[llength $lines] ? [join $lines \n] : "no path"}]
  close $file
}

# Report each check of this corner
set checks [expr {$corner eq "ss" ? {max min} : {min}}]
set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
foreach side $checks {
  set check [dict get {max setup min hold} $side]
  progress "timing $check"
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]

  # Count the violating endpoints from their paths
  # OpenSTA's own count also took in the four trunk drivers of the partitions'
  # clocks, which the case analysis above had briefly left without a load.
  set failing {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set name [get_full_name [$path_end pin]]
    if {$slack < 0 && (![dict exists $failing $name] || $slack < [dict get $failing $name])} {
      dict set failing $name $slack
    }
  }
  set violations [dict size $failing]
  set sum [tcl::mathop::+ 0.0 {*}[dict values $failing]]
  if {($violations > 0) != ($worst < 0) || abs($sum - $total) > 0.5} {
    stop [format "%s worst slack %.1f ps and TNS %.1f ps disagree with %d violating endpoints summing to %.1f ps" \
      $check $worst $total $violations $sum]
  }
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $crossing]} {
    stop "no $check path crosses a partition boundary"
  }
  set path_end [lindex $crossing 0]
  set crossing_slack [sta::time_sta_ui [$path_end slack]]
  set from [get_full_name [[[$path_end path] start_path] pin]]
  set to [get_full_name [$path_end pin]]
  progress [format "%s worst %.1f ps, TNS %.1f ps, %d violating endpoints, crossing %.1f ps from %s to %s" \
    $check $worst $total $violations $crossing_slack $from $to]
  lappend row_lines [format "timing\t%s\t%.1f\t%.1f\t%d" $check $worst $total $violations]
  lappend row_lines [format "crossing\t%s\t%.1f\t%s -> %s" $check $crossing_slack $from $to]
  set crossing_lines [describe [lrange $crossing 0 [expr {$path_count - 1}]]]
  set worst_ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  list_ends "$check: worst endpoints" [describe [lrange $worst_ends 0 [expr {$path_count - 1}]]]
  list_ends "$check: worst endpoints through partition pins" $crossing_lines
  section "$check: worst paths through partition pins in full"
  report_checks -path_delay $side -through $boundary -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# Time scan_en into every SE pin
# The mode's own reports hold scan_en (capture) or the scan flops' SE pins
# (shift) constant. Both are freed here, so that scan_en is timed at the test
# clock's period, with its 4.0 ns input budget, into the SE pin of every scan
# flop and clock gate of both levels, where it falls before each capture edge
# and rises after it.
if {$mode in {shift capture}} {
  set scan_flops [without_spares [get_cells -filter "ref_name =~ SDFH*" {* u_partition_*/*}]]
  set clock_gates [get_cells -filter "ref_name =~ ICG*" {* u_partition_*/*}]
  set enable_pins [get_pins -of_objects [concat $scan_flops $clock_gates] -filter "lib_pin_name == SE"]
  if {$mode eq "shift"} {
    unset_case_analysis [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  } else {
    unset_case_analysis [get_ports scan_en]
  }
  # Time scan_en against ring_clk too, from the ring's own reference pin
  # The SDC times scan_en against clk alone and bounds its path into the ring,
  # which gives the ring's SE pins a setup check and no hold check. The copy
  # on ring_clk reaches the ring's pins alone.
  set ring_reference {}
  if {$clocks eq "propagated"} {
    set ring_reference [list -reference_pin [get_pins [dict get $references ring_clk]]]
  }
  set_input_delay -add_delay -clock ring_clk {*}$ring_reference -max 4000 [get_ports scan_en]
  set_input_delay -add_delay -clock ring_clk {*}$ring_reference -min 0 [get_ports scan_en]
  set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
  set period [get_property [get_clocks clk] period]
  progress [format "scan_en freed into %d scan flops and %d clock gates, clk period %.0f ps" \
    [llength $scan_flops] [llength $clock_gates] $period]
  foreach side $checks {
    set check [dict get {max setup min hold} $side]
    set path_ends [find_timing_paths -from [get_ports scan_en] -to $enable_pins -path_delay $side \
      -group_path_count [llength $enable_pins] -endpoint_path_count 1 -sort_by_slack]
    set timed {}
    foreach path_end $path_ends {
      set name [get_full_name [$path_end pin]]
      set slack [sta::time_sta_ui [$path_end slack]]
      if {![dict exists $timed $name] || $slack < [dict get $timed $name]} {
        dict set timed $name $slack
      }
    }
    set failing [dict filter $timed script {name slack} {expr {$slack < 0}}]
    set violations [dict size $failing]
    set total [tcl::mathop::+ 0.0 {*}[dict values $failing]]
    set constant {}
    set unchecked {}
    foreach pin $enable_pins {
      set name [get_full_name $pin]
      if {[dict exists $timed $name]} continue
      if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant $name
      } else {
        lappend unchecked $name
      }
    }
    if {[llength $path_ends]} {
      set path_end [lindex $path_ends 0]
      set worst [format %.1f [sta::time_sta_ui [$path_end slack]]]
      set endpoint [get_full_name [$path_end pin]]
    } else {
      set worst none
      set endpoint none
    }
    progress [format "scan_en %s: %d of %d SE pins timed, worst %s ps at %s, %d violating, %d held constant, %d without a %s check" \
      $check [dict size $timed] [llength $enable_pins] $worst $endpoint $violations [llength $constant] \
      [llength $unchecked] $check]
    foreach kind {constant unchecked} {
      if {[llength [set $kind]]} {
        progress "scan_en $check [expr {$kind eq {constant} ? {held constant at} : {without a check at}}] [join [lrange [set $kind] 0 2] {, }]"
      }
    }
    lappend row_lines [format "enable\t%s\t%d\t%d\t%d\t%d\t%s\t%.1f\t%d\t%s" $check [llength $enable_pins] \
      [dict size $timed] [llength $constant] [llength $unchecked] $worst $total $violations $endpoint]
    list_ends "scan_en $check: worst SE pins" [describe [lrange $path_ends 0 [expr {$path_count - 1}]]]
    section "scan_en $check: SE pins without a check"
    set file [open $report a]
    set names [concat [lmap name $constant {string cat $name " (held constant)"}] $unchecked]
    puts $file [expr {[llength $names] ? [join $names \n] : "none"}]
    close $file
    section "scan_en $check: worst path in full"
    report_checks -from [get_ports scan_en] -to $enable_pins -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
}

# Time the reset ports' paths through the set and clear arcs
# Each reset port clears its synchronizer's two flops, whose second one gates
# output ports: rst_n gates frag_ready and m_axis_tvalid, ring_rst_n gates
# ring_out_valid. Those paths run through the flop's clear arc, which OpenSTA,
# in the flow and in sign-off, leaves off, so that no report above holds
# them. In the modes in which the reset ports are asynchronous (func and
# shift) the arcs are turned on here, after every check above, and each path
# is timed against its bound: rst_n's against the SDC's (one core period
# counting the ports' output budgets), ring_rst_n's against the one that
# scripts/lib/clear_arcs.tcl sets. A path that is not found or has no bound
# fails the session. Every other constrained path through a set or clear arc
# is listed with its slack, setup and hold. In capture the reset ports are
# timed against their clocks, and the tester holds them still.
if {![info exists ::reset_port_delay]} {
  set reset_paths {rst_n frag_ready rst_n m_axis_tvalid ring_rst_n ring_out_valid}
  lassign [clear_arc_pins {* u_partition_*/*}] arc_pins tied_arc_pins
  if {![llength $arc_pins]} {
    stop "no set or clear pin that is not tied"
  }
  progress "clear arcs $clear_arcs: [llength $arc_pins] set and clear pins ([join [lmap pin $arc_pins {get_full_name $pin}] {, }]), [llength $tied_arc_pins] tied"
  set_clear_arc_bounds
  if {$clear_arcs eq "on"} {
    sta::set_preset_clr_arcs_enabled 1
  }
  section "clear arcs: reset ports' paths in full"
  foreach {from to} $reset_paths {
    if {[catch {clear_arc_port_path $from $to $arc_pins} result]} {
      stop "$result (clear arcs $clear_arcs)"
    }
    lassign $result required arrival slack arc_pin
    progress [format "reset %s to %s through %s: arrival %.1f ps, required %.1f ps, slack %.1f ps" \
      $from $to $arc_pin $arrival $required $slack]
    lappend row_lines [format "reset\t%s -> %s\t%.1f\t%.1f\t%.1f\t%s" $from $to $required $arrival $slack $arc_pin]
    report_checks -from [get_ports $from] -to [get_ports $to] -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $report
  }
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set ends [clear_arc_ends $arc_pins $side]
    set violations 0
    foreach end $ends {
      if {[lindex $end 0] < 0} {
        incr violations
      }
    }
    if {[llength $ends]} {
      lassign [lindex $ends 0] worst endpoint
      set worst [format %.1f $worst]
    } else {
      set worst none
      set endpoint none
    }
    progress "clear arcs $check: [llength $ends] constrained endpoints, worst $worst ps at $endpoint, $violations violating"
    lappend row_lines [format "clear arcs\t%s\t%d\t%s\t%d\t%s" $check [llength $ends] $worst $violations $endpoint]
    list_ends "clear arcs $check: worst endpoints" [lmap end [lrange $ends 0 [expr {$path_count - 1}]] {
      lassign $end slack endpoint startpoint arc_pin bounded
      format "%12.1f  %s <- %s through %s%s" $slack $endpoint $startpoint $arc_pin [expr {$bounded ? " (max delay)" : ""}]
    }]
  }
} else {
  progress "clear arcs: the reset ports are timed against their clocks in $mode, so the paths through the clear arcs are not"
}

# Keep the figures for the summary
lappend row_lines "elapsed\t[expr {[clock seconds] - $start}]"
set file [open $rows w]
puts $file [join $row_lines \n]
close $file
progress "wrote $report and $rows"
