# Clock tree stage

set start [clock seconds]
source flow/lib/setup.tcl
source flow/lib/cts_stage.tcl
source flow/$level/clock.tcl
progress $design

# Build the register tree
set block_clock_pins [build_register_trees]

# Take each hardened block's clock from a tree net within 80 um of its pin
if {[llength $block_clock_pins]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  attach_block_clocks $block_clock_pins ss 80
  estimate_parasitics -placement
}

# Repair on the tree
repair_on_clock_tree $port_register_limit
