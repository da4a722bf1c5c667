# Top shift mode

set clock_period 10000
source constraints/hussar_aar/clocks.sdc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]

# Hold the scan flops' SE pins at 1, not the scan_en and test_mode ports.
# OpenSTA passes no clock edge through a clock gate whose test enable is held at
# 1, so the ports stay free and every gated scan flop stays clocked. The
# synthesized netlist has no scan flops yet, and then nothing is held. The
# spare flops' SE pins are tied low, so they are left out.
set scan_flops {}
foreach flop [get_cells -quiet -filter "ref_name =~ SDFH*" *] {
  if {![string match spare_* [get_full_name $flop]]} {
    lappend scan_flops $flop
  }
}
if {[llength $scan_flops]} {
  # Scan flops shift in this mode
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

source constraints/hussar_aar/ports.sdc
