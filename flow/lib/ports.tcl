# Port names

# Give every bus bit port and its net a plain name (in_pixel[0])
# Synthesis splits the ports into escaped single bits (in_pixel\[0\]), which
# every netlist written from the database keeps. Renamed, the ports form buses
# again once the database is read back, as the RTL has them.
proc join_bus_ports {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(\w+)\\\[(\d+)\\\]$} $name -> bus bit]} continue
    set plain "$bus\[$bit\]"
    $bterm rename $plain
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] eq $name} {
      $net rename $plain
    }
    incr count
  }
  puts "ports: $count bus bit ports renamed"
}
