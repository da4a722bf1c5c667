# Clock tree helpers

# Disconnect the clock pins of every macro but the hardened blocks named
# The tree builder gives such pins a tree of their own, which arrives well
# before the registers' tree. Hung on the register tree after the build, the
# macros are clocked with the flops next to them. A hardened block stays on the
# builder's macro tree, which is balanced against the registers with the
# insertion delay that its timing view gives. Returns {instance pin net}.
proc detach_macro_clocks {{kept_masters {}}} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $kept_masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: detached [llength $detached] macro clock pins"
  return $detached
}

# Connect each detached pin to the nearest leaf of its clock's tree
# A leaf is a tree buffer whose output drives register clock pins of the same
# root net, so the pin joins a branch at the registers' insertion delay.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf [clock_leaf_nets $root_name] {
      lassign [[$leaf getFirstOutput] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "clock: no leaf of $root_name for $inst_name/$pin_name"
    }
    $iterm connect $best
    puts "clock: $inst_name/$pin_name on [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its buffer"
  }
}

# Nets of a clock's tree that drive register clock pins
# The walk follows buffers and inverters from the root net and stops at clock
# gates, whose gated nets are other branches.
proc clock_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set pending [list [$block findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set master_name [$master getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFFH|DFFL|SDFL|ASYNC_DFF)} $master_name]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}
