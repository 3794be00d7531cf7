# slow corner for setup, fast corner for hold
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
  read_liberty -corner fast $lib
}

proc set_wire_values {} {
  global rc_script
  source $rc_script
  # the kit gives M8 and M9 no resistance, which stops power grid analysis
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# figures of a stage: cells, areas, utilization, setup at SS and hold at FF
proc report_stage {stage file {timing 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set taps 0
  set macros 0
  set flops 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
        incr flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set lines [list "stage $stage" "cells $cells" "registers $flops" "taps $taps" "macros $macros"]
  lappend lines [format "cell_area_um2 %.1f" $cell_area]
  lappend lines [format "macro_area_um2 %.1f" $macro_area]
  lappend lines [format "core_area_um2 %.1f" $core_area]
  lappend lines [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  lappend lines [format "utilization_with_taps_pct %.2f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  if {$timing} {
    lappend lines [format "setup_wns_ss_ps %.1f" [expr {min(0, [worst_slack -max -corner slow])}]]
    lappend lines [format "setup_tns_ss_ps %.1f" [total_negative_slack -max -corner slow]]
    lappend lines [format "setup_worst_slack_ss_ps %.1f" [worst_slack -max -corner slow]]
    lappend lines [format "hold_worst_slack_ff_ps %.1f" [worst_slack -min -corner fast]]
    lappend lines [format "hold_tns_ff_ps %.1f" [total_negative_slack -min -corner fast]]
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines "; "]
}
