
# speed grade: SLVT joins the views, read last so that RVT still rules units
set vts {R L SL}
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
lappend cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
