# timing models
# scan_mode is left out of a model by the arcs that it reaches: those of the
# reset bypass and the test enables of the clock gates. A case on scan_mode
# would do the same in flat timing, but the model writer then lends 5.7 ps to
# the hold of the AXI4-Lite write slice.
foreach from {A1 A2 B1} {
  set_disable_timing -from $from -to Y [get_cells -hierarchical *u_bypass]
}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
  set_disable_timing -from CLK -to SE $gates
  set_disable_timing -from SE -to GCLK $gates
}
