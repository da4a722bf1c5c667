# Final views and timing

set start [clock seconds]
source flow/lib/setup.tcl
set build build/$level
proc progress {text} {
  puts "6_report: $text ([expr {[clock seconds] - $::start}] s)"
}
progress $design

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Write the final views
# They come ahead of extraction, which drops the router's patches.
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_def $build/6_final.def
progress "wrote $build/6_final.v and .def"

# Extract the routed wires
# The kit has one set of extraction rules, which serves both corners here.
progress "extract_parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_final.spef.tmp
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef.tmp
}

# Timing with extracted parasitics
progress "timing at SS and FF with extracted parasitics"
report_parasitic_annotation
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1
report_design_area

# Mark the stage done
file rename -force $build/6_final.spef.tmp $build/6_final.spef
progress "wrote $build/6_final.spef"
