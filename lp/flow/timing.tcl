source [file dirname [info script]]/settings/common.tcl

# One corner and one mode a session, on the parasitics of the sign-off's
# extractor: the router's own extraction reads hold up to 4 ps better.
set corner $::env(CORNER)
foreach lib [concat [dict get [dict create ss $slow_libs ff $fast_libs] $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# the port budgets reduce the nets while the SDC is read
read_spef $::env(SPEF_IN)

set setup [worst_slack -max]
set hold [worst_slack -min]

# clock gates: the enable and test-enable checks of every ICG, already in
# the worst slack above, stated on their own
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"]
set gate_slack {}
foreach delay {max min} {
  set ends [find_timing_paths -to $gate_pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "timing: no $delay check at the clock gates"
  }
  lappend gate_slack [get_property [lindex $ends 0] slack]
}

set out [open $::env(FIGURES) w]
puts $out [format "%s %s %s setup_ps %.3f hold_ps %.3f gate_setup_ps %.3f gate_hold_ps %.3f" \
  $::env(LAYOUT) $::env(MODE) $corner $setup $hold {*}$gate_slack]
close $out
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(REPORT)
report_checks -path_delay max -group_path_count 5 >> $::env(REPORT)
report_checks -to $gate_pins -path_delay min_max -format full_clock_expanded >> $::env(REPORT)
