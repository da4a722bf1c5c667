# Synthesis

set start [clock seconds]
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/lib/kit.tcl
set out build/$level
if {[info exists ::env(SYNTH_OUT)]} {
  set out $::env(SYNTH_OUT)
}
file mkdir $out

proc progress {text} {
  set line "synth: $text ([expr {[clock seconds] - $::start}] s)"
  puts $line
  yosys log $line
}

proc count {selection} {
  lindex [yosys tee -q -s result.string select -count {*}$selection] 0
}

progress "$design from [llength $rtl_files] files"

# Read kit cells and macros as black boxes
foreach vt $vts {
  foreach lib [dict get $cell_libs ss $vt] {
    yosys read_liberty -lib $lib
  }
}
foreach macro $macros {
  yosys read_liberty -lib $kit_lib_dir/$macro.lib
}

# Read the RTL
foreach file $rtl_black_boxes {
  yosys read_verilog -sv -lib $file
}
foreach file $rtl_files {
  yosys read_verilog -sv $file
}
yosys hierarchy -check -top $design

# Flatten and map to generic gates
yosys synth -top $design -flatten -booth -nofsm -nordff -run :fine
yosys opt -fast -full
yosys memory_map
yosys opt -full

yosys techmap
yosys opt -fast
progress "generic gates done"

# Turn reset-over-enable registers into enable-over-reset ones
# The enable then covers the reset, so the clock gate below serves these too.
yosys dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFF_P??_} 01 \
  -cell {$_SDFFCE_P??P_} 01 -cell {$_DFF_PN0_} 01
yosys opt -fast

# Gate every enabled register
yosys clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 1

# Drive the inferred gates' test enable like the wrapper's
# The inferred gates have private names, the wrapper's instances public ones.
if {[count w:$test_enable_net] != 1} {
  error "synth: no net $test_enable_net for the clock gates' test enable"
}
yosys cd $design
set inferred_gates 0
foreach gate [split [string trim [yosys tee -q -s result.string select -list t:$clock_gate_cell]] \n] {
  set name [lindex [split $gate /] end]
  if {[string index $name 0] ne "\$"} continue
  yosys connect -port $name SE $test_enable_net
  incr inferred_gates
}
yosys cd
progress "$inferred_gates inferred clock gates on $test_enable_net"

# Name registers after the nets they drive
# splitnets adds the new wires in the order of the old wires' heap addresses,
# which changes with the session, and the order reaches insbuf's choice of
# which buffer drives which port. Sorting by name after each split keeps the
# netlist the same in every session.
yosys splitnets
yosys sort
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map registers to the flop that has a scan twin
yosys dfflibmap -liberty [lindex [dict get $cell_libs ss [lindex $vts 0]] end] \
  -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
  -dont_use DFFL* -dont_use SDF* -dont_use ICG*
yosys opt

# Map logic for delay at the slow corner
# ABC counts no clock-to-output, setup or wire, so it gets 700 ps of the 810 ps
# that a register-to-register path has for logic and wire.
set abc_options {}
foreach vt $vts {
  foreach lib [lrange [dict get $cell_libs ss $vt] 0 end-1] {
    lappend abc_options -liberty $lib
  }
}
foreach cell $dont_use_cells {
  lappend abc_options -dont_use $cell
}
set constraints [open $out/1_synth.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints
yosys abc -D 700 -constr $out/1_synth.constr {*}$abc_options
progress "logic mapped"

# Tie constants and buffer port-to-port connections
yosys setundef -zero
yosys hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
yosys splitnets -ports
yosys sort
yosys opt_clean -purge
yosys insbuf -buf $buffer_cell A Y

# Check that every cell is mapped
yosys check -assert
yosys select -assert-none t:\$*

# Write the netlist
yosys write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# Report cells and area
set stat_options {}
foreach vt $vts {
  foreach lib [dict get $cell_libs ss $vt] {
    lappend stat_options -liberty $lib
  }
}
foreach macro $macros {
  lappend stat_options -liberty $kit_lib_dir/$macro.lib
}
yosys tee -q -o $out/1_synth_stat.rpt stat {*}$stat_options

set cells [count t:*_ASAP7_75t_*]
set report [open $out/1_synth_cells.rpt w]
puts $report [format "%-22s %7d" "standard cells" $cells]
puts $report [format "%-22s %7d" "flops" [count t:DFFHQNx1_*]]
puts $report [format "%-22s %7d" "asynchronous flops" [count t:DFFASRHQNx1_*]]
puts $report [format "%-22s %7d" "clock gates" [count t:ICG*]]
puts $report [format "%-22s %7d" "  inferred" $inferred_gates]
puts $report [format "%-22s %7d" "buffers and inverters" [count "t:BUF* t:INV* t:HB*"]]
puts $report [format "%-22s %7d" "tie cells" [count t:TIE*]]
set macro_count 0
foreach macro [concat $macros $blocks] {
  incr macro_count [count t:$macro]
}
puts $report [format "%-22s %7d" "macros and blocks" $macro_count]
foreach {vt tag} $vt_tags {
  set share [count t:*_ASAP7_75t_$tag]
  puts $report [format "%-22s %7d %5.1f%%" $vt $share [expr {100.0 * $share / max($cells, 1)}]]
}
close $report
progress "wrote $out/1_synth.v with $cells cells"
