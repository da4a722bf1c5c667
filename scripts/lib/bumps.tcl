# Bump plan of the top

# Bumps as {net x y} in um, two rows on a 50 um pitch about the block's middle
# VDD and VSS alternate along each row and between the rows.
proc bump_sites {die_width die_height} {
  set pitch 50.0
  set count [expr {int($die_width / $pitch)}]
  set x0 [expr {($die_width - ($count - 1) * $pitch) / 2.0}]
  set sites {}
  foreach row {0 1} {
    set y [expr {$die_height / 2.0 + ($row - 0.5) * $pitch}]
    for {set column 0} {$column < $count} {incr column} {
      set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list $net [expr {$x0 + $column * $pitch}] $y]
    }
  }
  return $sites
}

# Side of a bump's square pad in um
set bump_pad_size 16.0
