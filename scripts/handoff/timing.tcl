# Hand-off timing of one mode at one corner

set start [clock seconds]
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source scripts/handoff/views.tcl
source scripts/handoff/interfaces.tcl

# Read the session's settings after the level's, which set variables of their own
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_files $::env(SDC_FILES)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set build $::env(BUILD)
set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
set session ${mode}_$corner

proc progress {text} {
  puts "handoff timing: $::level $::session: $text ([expr {[clock seconds] - $::start}] s)"
}

proc stop {text} {
  puts "handoff timing: $::level $::session: FAIL $text"
  exit 1
}

# Run a command and return its messages, stopping if it fails
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    stop "$command: $result"
  }
  return $text
}

# Check the inputs
foreach path [concat [level_view_files $corner $build] [list $netlist $spef] $sdc_files] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
file mkdir $out_dir/timing $out_dir/sdc $work_dir

# Read the views, the netlist and the parasitics
progress "reading views at $corner and $netlist"
read_level_views $corner $build
if {[catch {link_final_netlist $level $netlist} message]} {
  stop $message
}
progress "reading $spef"
set spef_text [captured [list read_spef $spef]]
set complaints [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $spef_text]
if {[llength $complaints]} {
  stop "[llength $complaints] complaints reading $spef, first: [lindex $complaints 0]"
}

# Count the loaded drivers without parasitics
# A driver whose net has no other pin needs none.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
if {[llength $loaded] || $partial > 0} {
  stop "[llength $loaded] loaded drivers without parasitics (first [lrange $loaded 0 2]) and $partial partly annotated"
}
progress "every loaded driver annotated"

# Read the mode's constraints after the parasitics
# The port budgets count from the registers' mean clock arrival, which the
# wires change.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  progress "reading $sdc"
  set sdc_text [captured [list read_sdc $sdc]]
  set complaints [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $sdc_text]
  if {[llength $complaints]} {
    stop "[llength $complaints] complaints reading $sdc, first: [lindex $complaints 0]"
  }
}
set_propagated_clock [all_clocks]

# Find each clock's reference register
# at_mean_arrival names the register nearest the mean arrival at this corner.
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set index [lsearch -exact $words -reference_pin]
  if {$index >= 0} {
    dict set references $name [get_full_name [lindex $words $index+1]]
    progress "$name counts from [dict get $references $name]"
  } else {
    dict set references $name ""
    progress "$name has no reference register"
  }
}

# Inline a constraint file and the files that it sources
# The sign-off helper is left out, since its one result, the reference
# register, is written into the file in its place.
proc inline_sdc {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced]} {
      if {[file pathtype $sourced] eq "absolute"} {
        lappend text "# Port budgets count from the register nearest the clock's mean arrival at this corner"
      } else {
        lappend text "# Begin $sourced" {*}[inline_sdc $sourced] "# End $sourced"
      }
      continue
    }
    while {[regexp {\[at_mean_arrival\s+(\w+)\]} $line -> clock_name]} {
      if {![dict exists $::references $clock_name]} {
        stop "$path asks for the mean arrival of $clock_name, which is no clock"
      }
      set pin [dict get $::references $clock_name]
      if {$pin eq ""} {
        set words "\[list -clock $clock_name\]"
      } else {
        set words "\[list -clock $clock_name -reference_pin \[get_pins {$pin}\]\]"
      }
      set line [regsub {\[at_mean_arrival\s+\w+\]} $line $words]
    }
    lappend text $line
  }
  return $text
}

# Write the self-contained constraints
set resolved {}
foreach sdc $sdc_files {
  lappend resolved {*}[inline_sdc $sdc]
}
set resolved_text [join $resolved \n]
foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/} {
  if {[string first $word $resolved_text] >= 0} {
    stop "the resolved constraints still name $word"
  }
}
set resolved_sdc $out_dir/sdc/$session.sdc
set file [open $resolved_sdc w]
puts $file "# $level $mode mode at [string toupper $corner], written by scripts/handoff.py from [join $sdc_files {, }] with the sourced files inlined"
puts $file $resolved_text
close $file
write_sdc -no_timestamp -digits 6 $work_dir/$session.read.sdc
progress "wrote $resolved_sdc"

# Collect one row of the summary
set rows {}
proc row {scope name check slack total count path} {
  set slack_text [expr {$slack eq "" ? "" : [format %.1f $slack]}]
  set total_text [expr {$total eq "" ? "" : [format %.1f $total]}]
  lappend ::rows [join [list $::mode $::corner $scope $name $check $slack_text $total_text $count $path] \t]
}

# Describe a path by its start and end
proc path_text {path_end} {
  set start_pin [get_full_name [[[$path_end path] start_path] pin]]
  return "$start_pin -> [get_full_name [$path_end pin]]"
}

# Summarize setup and hold, in all and by capture clock
set report $out_dir/timing/$session.rpt
set report_file [open $report w]
puts $report_file "$level, $mode mode at [string toupper $corner], netlist $netlist, parasitics $spef"
puts $report_file "Constraints [join $sdc_files {, }] with propagated clocks. Times in ps."
close $report_file
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  progress "$check summary"
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  row all all $check $worst $total $violations "[llength $ends] endpoints"
  set clock_worst {}
  foreach path_end $ends {
    set target [$path_end target_clk]
    set clock_name [expr {$target eq "NULL" ? "none" : [get_name $target]}]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $clock_worst $clock_name]} {
      dict set clock_worst $clock_name [list $slack 0.0 0 [path_text $path_end]]
    }
    lassign [dict get $clock_worst $clock_name] low total count worst_path
    if {$slack < $low} {
      set low $slack
      set worst_path [path_text $path_end]
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr count
    }
    dict set clock_worst $clock_name [list $low $total $count $worst_path]
  }
  dict for {clock_name figures} $clock_worst {
    row clock $clock_name $check {*}$figures
  }
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}

# Report the worst path of each interface
foreach {name kind patterns} $interfaces($level) {
  if {$kind eq "port"} {
    set objects [get_ports -quiet $patterns]
    set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
    set starts [lmap port $objects {expr {[get_full_name $port] in $data_inputs ? $port : [continue]}}]
    set ends [lmap port $objects {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    set queries [list from $starts to $ends]
  } else {
    set objects [get_pins -quiet $patterns]
    set starts [lmap pin $objects {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
    set ends [lmap pin $objects {expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] ? $pin : [continue]}}]
    set queries [list through $starts to $ends]
  }
  if {![llength $objects]} {
    stop "the interface $name matches nothing ($patterns)"
  }
  foreach {option selection} $queries {
    if {![llength $selection]} {
      continue
    }
    set direction [dict get {from in through out to in} $option]
    if {$kind eq "port"} {
      set direction [dict get {from in to out} $option]
    }
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      set found [find_timing_paths -path_delay $side -$option $selection -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $found]} {
        row interface "$name $direction" $check "" "" 0 "no constrained path"
        continue
      }
      set path_end [lindex $found 0]
      row interface "$name $direction" $check [sta::time_sta_ui [$path_end slack]] "" "" [path_text $path_end]
      set report_file [open $report a]
      puts $report_file "\nWorst $check path of $name, $direction"
      close $report_file
      report_checks -path_delay $side -$option $selection -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
    }
  }
}

# Write the rows
set file [open $work_dir/$session.tsv w]
puts $file [join $rows \n]
close $file
progress "wrote $report and $work_dir/$session.tsv"
