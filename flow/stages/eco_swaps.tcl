# Vt swaps on timing misses

# Swap cells on the data paths of misses for their twins of the other Vt
# The twins share footprint and pins, so the routing stands as it is. The ECO
# adds no cell, because detailed routing after an added cell passes over the
# whole die in every iteration, stops with DRT-1231 on pins of nets that no edit
# touched, and flags the clock nets' pin wires against their non-default
# spacing. A cell is swapped only where the slack of the other kind through
# it, at every corner, stays above its guard. Each swap is written to the swap
# list.
proc swap_on_misses {path_delay slack_max from_suffix to_suffix guard_property guard rounds swaps {corner_args {}}} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 2000 \
                        -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack {*}$corner_args] {
      # The path's pins run from the endpoint back to the clock source, so the
      # data path ends at the start register's clock pin.
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin lib_pin_name] eq "CLK" || [$pin is_top_level_port]} break
        if {![$pin is_driver]} continue
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        if {![string match *$from_suffix [[$db_inst getMaster] getName]]} continue
        dict set candidates [$db_inst getName] [list $db_inst $pin]
      }
    }
    set count 0
    dict for {name entry} $candidates {
      lassign $entry db_inst pin
      if {[get_property $pin $guard_property] < $guard} continue
      set twin [[ord::get_db] findMaster [string map [list $from_suffix $to_suffix] [[$db_inst getMaster] getName]]]
      if {$twin eq "NULL"} continue
      $db_inst swapMaster $twin
      puts $swaps [list $name [$twin getName]]
      incr count
    }
    incr swapped $count
    progress "$path_delay round $round swapped $count of [dict size $candidates] cells"
    if {$count == 0} break
  }
  return $swapped
}
