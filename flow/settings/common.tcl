# design
set top rsu

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef]
set rc_script $platform/setRC.tcl
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# RVT is read first, so its units rule and its cells win where both fit
set vts {R L}
set slow_libs {}
set fast_libs {}
foreach vt $vts {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_${date}.lib.gz
  }
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}

# the SRAMs have one typical view, used at both corners
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_64x256.lib]
set tile_master fakeram_256x64
set knot_master fakeram7_64x256
