# timing models
# The scan-mode reset bypass is left out of a model by its arcs. A case on
# scan_mode would do the same in flat timing, but the model writer then
# lends 5.7 ps to the hold of the AXI4-Lite write slice.
foreach from {A1 A2 B1} {
  set_disable_timing -from $from -to Y [get_cells -hierarchical *u_bypass]
}
