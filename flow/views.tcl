foreach part {common route} {
  source [file dirname [info script]]/settings/$part.tcl
}
set views $::env(VIEWS)

# Timing views are written one corner a session: with both corners loaded,
# the fast view takes the slow clock-to-output and hides hold at the top.
# The SDC has no driving cells, which the model would add to every arc.
set corner $::env(CORNER)
set libraries [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
foreach lib [concat $libraries $macro_libs] {
  read_liberty $lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the kit has one set of extraction rules, so both corners take the same wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
