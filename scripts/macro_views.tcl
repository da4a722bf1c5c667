# SRAM timing views without power

# The kit's fake SRAM views charge 1.345 pJ on every clock edge and 129 uW of
# leakage, 5.5 mW an instance at 1 GHz, and sign-off adds the specification's
# estimate (3 mW for a 128x64 two-port, 7 mW for a 256x128) on top of the view.
# These copies drop the view's power, so that each SRAM counts the estimate
# alone. Timing is left as the kit has it.

if {$argc != 2} {
  puts stderr "usage: tclsh scripts/macro_views.tcl KIT_LIB OUTPUT_LIB"
  exit 2
}
lassign $argv source_path output_path
puts "macro_views: $source_path to $output_path"

set file [open $source_path]
set text [read $file]
close $file

# Remove each internal_power group with everything inside its braces
set kept ""
set position 0
set removed 0
while {[regexp -indices -start $position {internal_power\s*\(\s*\)\s*\{} $text match]} {
  lassign $match group_start brace
  append kept [string range $text $position [expr {$group_start - 1}]]
  set depth 0
  set index $brace
  set length [string length $text]
  while {$index < $length} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} break
    }
    incr index
  }
  if {$depth != 0} {
    puts stderr "macro_views: unbalanced internal_power group at character $group_start"
    exit 1
  }
  set position [expr {$index + 1}]
  incr removed
}
append kept [string range $text $position end]

# Zero the leakage
set leakage [regsub -all {cell_leakage_power\s*:\s*[-0-9.eE+]+\s*;} $kept {cell_leakage_power : 0;} kept]

if {$removed == 0} {
  puts stderr "macro_views: no internal_power group in $source_path"
  exit 1
}
if {[regexp {internal_power|rise_power|fall_power} $kept]} {
  puts stderr "macro_views: power groups left in $output_path"
  exit 1
}

file mkdir [file dirname $output_path]
set file [open $output_path.tmp w]
puts $file "/* Written by scripts/macro_views.tcl from $source_path, without its power groups */"
puts -nonewline $file $kept
close $file
file rename -force $output_path.tmp $output_path
puts "macro_views: removed $removed internal_power groups and $leakage leakage values"
