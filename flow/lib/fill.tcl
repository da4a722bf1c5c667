# Row fill

# Fill the rows with decap and fillers in one pass
# The placer fills each gap with the widest cells first, so decap takes every
# gap it fits, and the fillers close the last one to three sites. A pass with
# decap alone stops on the first gap that no decap fits (DPL-0002). Each
# threshold voltage has its own implant, so both flavors of every cell are
# offered.
proc fill_rows {decap_cells filler_cells} {
  set flavors {_ASAP7_75t_L _ASAP7_75t_R}
  set cells [concat $decap_cells $filler_cells]
  filler_placement [concat $cells [string map $flavors $cells]]
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DECAP* $master] || [string match FILLER* $master]} {
      dict incr counts $master
    }
  }
  dict for {master count} $counts {
    puts "fill_rows: $count $master"
  }
}
