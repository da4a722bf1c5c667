# Views of one level at one corner

# Read the LEF and the Liberty of one corner for a level's final netlist
# The SRAMs take the project's views without power, as at sign-off, and the
# hardened blocks their abstract and timing views from the build.
proc read_level_views {corner build} {
  global tech_lef vts cell_lefs cell_libs macros kit_lef_dir blocks
  read_lef $tech_lef
  foreach vt $vts {
    read_lef [dict get $cell_lefs $vt]
  }
  foreach macro $macros {
    read_lef $kit_lef_dir/$macro.lef
  }
  foreach block $blocks {
    read_lef $build/$block/$block.lef
  }
  suppress_message STA 1111
  suppress_message STA 1212
  foreach vt $vts {
    foreach lib [dict get $cell_libs $corner $vt] {
      read_liberty $lib
    }
  }
  foreach macro $macros {
    read_liberty $build/macros/$macro.lib
  }
  foreach block $blocks {
    read_liberty $build/$block/${block}_$corner.lib
  }
}

# Files that read_level_views needs
proc level_view_files {corner build} {
  global tech_lef vts cell_lefs cell_libs macros kit_lef_dir blocks
  set files [list $tech_lef]
  foreach vt $vts {
    lappend files [dict get $cell_lefs $vt] {*}[dict get $cell_libs $corner $vt]
  }
  foreach macro $macros {
    lappend files $kit_lef_dir/$macro.lef $build/macros/$macro.lib
  }
  foreach block $blocks {
    lappend files $build/$block/$block.lef $build/$block/${block}_$corner.lib
  }
  return $files
}

# Read the final netlist and link it, stopping on any complaint
proc link_final_netlist {level netlist} {
  sta::redirect_string_begin
  set status [catch {read_verilog $netlist; link_design $level} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error "cannot link $netlist: $result"
  }
  set complaints {}
  foreach line [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text] {
    # Fillers and taps have supply pins alone, and no Liberty
    if {[regexp {LEF master (\S+) has no liberty cell} $line -> master_name]} {
      set signals 0
      foreach term [[[ord::get_db] findMaster $master_name] getMTerms] {
        incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
      }
      if {!$signals} {
        continue
      }
    }
    lappend complaints $line
  }
  if {[llength $complaints]} {
    error "linking $netlist: [lindex $complaints 0] ([llength $complaints] messages)"
  }
}
