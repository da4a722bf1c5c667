# Interfaces of each level

# Each interface is a name, the kind of object (port or pin) and its patterns.
# Input ports and pins are reported as startpoints, output ports as endpoints.
# At a partition's pins, outputs are passed through and inputs end the path.
set interfaces(aar_partition) {
  {fragment input} port {in_valid in_tile_end in_pixel* in_depth* in_coverage* in_color* in_credit in_open}
  {resolved pixels} port {px_valid px_color* px_credit}
  {configuration} port {cfg_clear_color* cfg_tolerance*}
  {memory test} port {bist_start bist_done bist_fail*}
  {scan} port {scan_en scan_in* scan_out*}
  {reset} port {rst_n}
}
set interfaces(hussar_aar) {
  {fragment input} port {frag_valid frag_data* frag_ready}
  {stream output} port {m_axis_tvalid m_axis_tdata* m_axis_tlast m_axis_tready}
  {register ring} port {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
  {scan and test} port {scan_en test_mode scan_in* scan_out*}
  {resets} port {rst_n ring_rst_n}
  {partition pins} pin {u_partition_*/*}
}
