set started [clock seconds]
foreach part {common floorplan place cts route} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/measure.tcl
source [file dirname [info script]]/hooks.tcl
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $pnr_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname [info script]]/slices.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)

# global route, which must end without overflow
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute $reports/5_1_groute.metrics

# Repair on the global routes, the slot registers untouchable. Setup repair
# keeps the hold buffers of the tree stage, which it would otherwise take out
# for setup and hold repair would put back.
set slotted [slice_fix]
set_dont_touch $slotted
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
unset_dont_touch $slotted
check_placement

estimate_parasitics -global_routing
report_stage groute_repaired $reports/5_1_groute_repaired.metrics
# ASAP7's technology LEF states no antenna rule, so the antenna counts are
# kept for the record and nothing is repaired.
set antennas [check_antennas -report_file $reports/5_1_groute_antennas.rpt]
puts "route: $antennas antenna violations on the global routes"

# detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/5_route_drc.rpt -verbose 1

filler_placement $filler_cells
global_connect
check_placement

# the router's checker again, with the fill in place
drt::check_drc -output_file $reports/5_route_drc_check.rpt
set markers [marker_count DRC]
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
set opens [wiring_faults]

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

read_extracted $::env(SPEF_OUT)
report_stage route $reports/5_route.metrics
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  > $reports/5_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $reports/5_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_route_electrical.rpt
slice_report $reports/5_route_slices.rpt
report_clock_arrivals $reports/5_route_arrivals.rpt

set metrics [open $reports/5_route.metrics a]
puts $metrics "drc_markers $markers"
puts $metrics "antenna_violations $antennas"
puts $metrics "wiring_faults $opens"
puts $metrics "wall_s [expr {[clock seconds] - $started}]"
close $metrics
