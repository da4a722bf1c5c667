# ASAP7 views

set kit $::env(FLOW_HOME)/platforms/asap7
set kit_lef_dir $kit/lef
set kit_lib_dir $kit/lib/NLDM
set tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef

# Liberty corners
set corner_tags {ss SS tt TT ff FF}
set vt_tags {LVT L RVT R SLVT SL}

# Cell views by threshold voltage
foreach {kit_vt kit_vt_tag} $vt_tags {
  dict set cell_lefs $kit_vt $kit_lef_dir/asap7sc7p5t_28_${kit_vt_tag}_1x_220121a.lef
  foreach {kit_corner kit_corner_tag} $corner_tags {
    dict set cell_libs $kit_corner $kit_vt [list \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${kit_vt}_${kit_corner_tag}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${kit_vt}_${kit_corner_tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_AO_${kit_vt}_${kit_corner_tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${kit_vt}_${kit_corner_tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${kit_vt}_${kit_corner_tag}_nldm_220123.lib]
  }
}

# Cells the flow places by name
set cell_suffix _ASAP7_75t_[dict get $vt_tags [lindex $vts 0]]
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high_cell TIEHIx1$cell_suffix
set tie_low_cell TIELOx1$cell_suffix
set buffer_cell BUFx2$cell_suffix

# Kit cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
