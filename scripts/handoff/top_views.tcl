# Top abstract and timing views

set start [clock seconds]
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
source flow/lib/corner.tcl
source flow/lib/liberty.tcl

# Read the session's settings after the level's, which set variables of their own
set corner $::env(CORNER)
set build $::env(BUILD)
set odb_file $::env(ODB)
set spef $::env(SPEF)
set views_sdc $::env(VIEWS_SDC)
set out_dir $::env(OUT_DIR)

proc progress {text} {
  puts "handoff views: $::level $::corner: $text ([expr {[clock seconds] - $::start}] s)"
}

proc stop {text} {
  puts "handoff views: $::level $::corner: FAIL $text"
  exit 1
}

# Take the bus repair of the partition's views from its stage script
# The stage script defines move_bits_into_buses inline, and running it whole
# would write into the build.
set file [open flow/stages/abstract.tcl]
set script_lines [split [read $file] \n]
close $file
set first [lsearch -glob $script_lines "proc move_bits_into_buses *"]
if {$first < 0} {
  stop "flow/stages/abstract.tcl defines no move_bits_into_buses"
}
set definition {}
foreach line [lrange $script_lines $first end] {
  append definition $line \n
  if {[info complete $definition]} {
    break
  }
}
eval $definition

# Read this corner alone, with the blocks' views from the build
set inputs [list $odb_file $spef $views_sdc]
foreach block $blocks {
  set block_lef($block) $build/$block/$block.lef
  set block_lib($block,$corner) $build/$block/${block}_$corner.lib
  lappend inputs $block_lef($block) $block_lib($block,$corner)
}
foreach path $inputs {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}
file mkdir $out_dir
read_corner_views $corner
read_db $odb_file
apply_corner_settings

# Read the parasitics, then the constraints without a driving cell on the clocks
read_spef $spef
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
progress "read $odb_file, $spef and $views_sdc"

# Physical view, once from the slow session
# Bus bits come out escaped (frag_data\[0\]), which the Liberty view does not match.
if {$corner eq "ss"} {
  set lef_path $out_dir/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef_path
  set lef_file [open $lef_path]
  set lef_text [read $lef_file]
  close $lef_file
  set lef_file [open $lef_path w]
  puts -nonewline $lef_file [string map {"\\\[" "\[" "\\\]" "\]"} $lef_text]
  close $lef_file
  progress "wrote $lef_path"
}

# Timing view
set lib_path $out_dir/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_path
group_liberty_buses $lib_path
move_bits_into_buses $lib_path
progress "wrote $lib_path"
