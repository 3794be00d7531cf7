set started [clock seconds]
foreach part {common floorplan place cts route eco} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/measure.tcl
source [file dirname [info script]]/hooks.tcl
set_wire_values
set_dont_use $pnr_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname [info script]]/slices.tcl

# Both modes are timed: func on the session's corners, shift on two scenes
# of its own, so that hold in shift is repaired too without breaking func.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
lappend timing_scenes shift_slow shift_fast
foreach scene $timing_scenes {
  read_spef -corner $scene $::env(SPEF_IN)
}

set block [ord::get_db_block]
set reports $::env(REPORTS)

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# what is left to repair on the routed design: setup in func, hold in both
# modes at both corners, and the limits
proc worst_hold {} {
  global timing_scenes
  return [tcl::mathfunc::min {*}[lmap scene $timing_scenes { worst_slack -min -scene $scene }]]
}
set setup_missed [expr {min([worst_slack -max -scene slow], [worst_slack -max -scene fast]) < $eco_setup_margin}]
set hold_missed [expr {[worst_hold] < $eco_hold_margin}]
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set limits_missed [regexp {VIOLATED} $limits]
puts [format "eco: setup %s, hold %s (%.1f ps), limits %s" [expr {$setup_missed ? "missed" : "met"}] \
  [expr {$hold_missed ? "missed" : "met"}] [worst_hold] [expr {$limits_missed ? "broken" : "kept"}]]

set rounds 0
if {$setup_missed || $hold_missed || $limits_missed} {
  # cells and connections as they stand, to find what the repair changes
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  remove_fillers
  global_route -start_incremental
  set slotted [slice_fix]
  set_dont_touch $slotted
  repair_design {*}$repair_design_options
  # Setup is repaired where func misses it. At 5 ns shift misses setup only
  # on paths from input to output ports, which are for the constraints.
  if {$setup_missed} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
  }
  repair_timing -hold -hold_margin $eco_hold_margin

  # Hold repair can leave an end whose driver also feeds a late path. Such
  # an end gets delay buffers of its own, in front of its pin.
  for {set pass 0} {$pass < $eco_hold_passes} {incr pass} {
    set pins {}
    foreach scene $timing_scenes {
      foreach end [find_timing_paths -path_delay min -scene $scene -slack_max $eco_hold_margin \
          -group_path_count 100 -endpoint_path_count 1] {
        dict set pins [get_full_name [$end pin]] 1
      }
    }
    if {![dict size $pins]} break
    foreach pin [dict keys $pins] {
      insert_buffer -load_pins [sta::find_pin $pin] -buffer_cell $eco_hold_buffer \
        -buffer_name eco_hold -net_name eco_hold
    }
    puts "eco: [dict size $pins] hold ends given a delay buffer"
  }

  # only new and resized cells move in legalization
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch $slotted

  # the wires of every net whose pins changed, or that reaches a cell that
  # is new, resized or moved, go
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental

  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/6_eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement
  incr rounds
}

drt::check_drc -output_file $reports/6_eco_drc_check.rpt
set markers [marker_count DRC]
set antennas [check_antennas -report_file $reports/6_eco_antennas.rpt]
set opens [wiring_faults]

write_db $::env(DB_OUT)
read_extracted $::env(SPEF_OUT)
report_stage eco $reports/6_eco.metrics
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  > $reports/6_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $reports/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_electrical.rpt
slice_report $reports/6_eco_slices.rpt
report_clock_arrivals $reports/6_eco_arrivals.rpt

report_checks -path_delay min -scene shift_slow -group_path_count 5 -format end > $reports/6_eco_hold_shift.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -format end >> $reports/6_eco_hold_shift.rpt

set metrics [open $reports/6_eco.metrics a]
puts $metrics [format "hold_worst_slack_shift_ss_ps %.1f" [worst_slack -min -scene shift_slow]]
puts $metrics [format "hold_worst_slack_shift_ff_ps %.1f" [worst_slack -min -scene shift_fast]]
puts $metrics "eco_rounds $rounds"
puts $metrics "drc_markers $markers"
puts $metrics "antenna_violations $antennas"
puts $metrics "wiring_faults $opens"
puts $metrics "wall_s [expr {[clock seconds] - $started}]"
close $metrics
