# OpenROAD session setup

set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/kit.tcl

# Read the technology and cells
# A database read afterwards replaces these with its own copy.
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

# Silence the kit's known Liberty faults
# The FF view of the RVT XOR cells has one arc more than the SS view, and some
# SIMPLE cells carry a timing group on an output pin.
suppress_message STA 1111
suppress_message STA 1212

# Read timing views, cell libraries first
# OpenSTA takes the SDC units (ps, fF) from the first library read.
# The macros have a typical view only, which serves both corners under the SDC's derate.
set corners {ss ff}
define_corners {*}$corners
foreach lib_corner $corners {
  foreach vt $vts {
    foreach lib [dict get $cell_libs $lib_corner $vt] {
      read_liberty -corner $lib_corner $lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $lib_corner $kit_lib_dir/$macro.lib
  }
  foreach block $blocks {
    read_liberty -corner $lib_corner $block_lib($block,$lib_corner)
  }
}

# Apply the design settings once a stage has loaded its netlist or database
# They need a linked design, so they follow link_design or read_db.
proc apply_design_settings {args} {
  global kit dont_use_cells

  # Keep cells out of repair
  set_dont_use $dont_use_cells

  # Set wire parasitics
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5

  # Give M8 and M9 the resistance that the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}
trace add execution link_design leave apply_design_settings
trace add execution read_db leave apply_design_settings
