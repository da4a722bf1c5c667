# Views of one corner

# Read the technology, cells, macros and blocks with the Liberty of one corner alone
# Timing views and power need one corner a session: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output.
proc read_corner_views {corner} {
  global tech_lef vts cell_lefs cell_libs macros kit_lef_dir kit_lib_dir blocks block_lef block_lib
  read_lef $tech_lef
  foreach vt $vts {
    read_lef [dict get $cell_lefs $vt]
  }
  foreach macro $macros {
    read_lef $kit_lef_dir/$macro.lef
  }
  foreach block $blocks {
    read_lef $block_lef($block)
  }
  suppress_message STA 1111
  suppress_message STA 1212
  define_corners $corner
  foreach vt $vts {
    foreach lib [dict get $cell_libs $corner $vt] {
      read_liberty $lib
    }
  }
  foreach macro $macros {
    read_liberty $kit_lib_dir/$macro.lib
  }
  foreach block $blocks {
    read_liberty $block_lib($block,$corner)
  }
}

# Apply the settings of the flow's own setup to a database read after read_corner_views
proc apply_corner_settings {} {
  global kit dont_use_cells
  set_dont_use $dont_use_cells
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}
