foreach part {common floorplan scan place} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/hooks.tcl
set_wire_values
read_sdc $::env(SDC)
set_dont_use $pnr_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname [info script]]/slices.tcl

set block [ord::get_db_block]
set reports $::env(REPORTS)

# The scan_mode bypass of each reset synchronizer stays as synthesis built
# it. Logic rebuilt across it would read the raw reset beside scan_mode in
# one gate, where case analysis no longer cuts the raw reset from the domain.
set bypass 0
foreach inst [$block getInsts] {
  if {[string match *reset_sync?* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr bypass
  }
}
puts "reset bypass: $bypass cells kept"

# SRAM clock gates: each clock gate whose output reaches an SRAM's clock pin
# takes the drive of the settings and stands fixed on the free site nearest
# that pin, before any other cell is placed, so that the gated clock stays a
# stub and the SRAM's clock branch ends at the gate. Slots that a gate
# covers go to legalization.
proc site_free {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}
set dbu [$block getDefUnits]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set gate_file [open $reports/3_place_sram_gates.rpt w]
puts $gate_file [format "%-44s %-36s %9s %9s %9s %9s %8s" gate sram pin_x pin_y gate_x gate_y distance]
set sram_gates 0
set farthest 0.0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} continue
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]

  # nearest free site over every row, by the distance of the cell's centre
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set gap_y [expr {abs($y + $height / 2 - $pin_y)}]
    if {[llength $best] && $gap_y >= [lindex $best 0]} continue
    set step [$row getSpacing]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} continue
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set ideal [expr {$low + round(($pin_x - $width / 2 - $low) / double($step)) * $step}]
    set ideal [expr {min(max($ideal, $low), $low + (($high - $low) / $step) * $step)}]
    for {set offset 0} {$offset <= ($high - $low) / $step} {incr offset} {
      set found ""
      foreach x [list [expr {$ideal - $offset * $step}] [expr {$ideal + $offset * $step}]] {
        if {$x >= $low && $x <= $high && [site_free $spans $x [expr {$x + $width}]]} {
          set found $x
          break
        }
      }
      if {$found ne ""} {
        set distance [expr {abs($found + $width / 2 - $pin_x) + $gap_y}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $found $y [$row getOrient]]
        }
        break
      }
    }
  }
  if {![llength $best]} {
    error "place: no free site for the SRAM clock gate [$gate getName]"
  }
  lassign $best distance x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  set farthest [expr {max($farthest, double($distance) / $dbu)}]
  puts $gate_file [format "%-44s %-36s %9.3f %9.3f %9.3f %9.3f %8.3f" [$gate getName] [[$pin getInst] getName] \
    [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}]]
  incr sram_gates
}
close $gate_file
puts [format "place: %d SRAM clock gates fixed beside their SRAMs, farthest %.2f um from its pin" $sram_gates $farthest]

# slice and pass-through registers stand in their slots while the rest is
# placed around them
slice_place
global_placement -timing_driven -density $place_density

# scan: the clock port behind each flop, through clock gates and buffers
proc clock_port {net} {
  global clock_port_of
  set name [$net getName]
  if {[info exists clock_port_of($name)]} {
    return $clock_port_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
      if {$input eq "NULL"} {
        set input [$driver findITerm A]
      }
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set clock_port_of($name) $port
  return $port
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk cfg_clk}} {
    error "scan: [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# chains per clock by register count, at least one for cfg_clk
set total [llength [concat {*}[dict values $domains]]]
set cfg_chains [expr {max(1, round($scan_chains * [llength [dict get $domains cfg_clk]] / double($total)))}]
set chain_count [dict create clk [expr {$scan_chains - $cfg_chains}] cfg_clk $cfg_chains]

# Each chain takes a strip of its clock's flops in order of x, runs down the
# west half of the strip and back up the east half, so that it starts and
# ends near its ports on the north edge.
proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}
set chains {}
dict for {port flops} $domains {
  set count [dict get $chain_count $port]
  set flops [lsort -command by_x $flops]
  set size [expr {double([llength $flops]) / $count}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {round($strip * $size)}] [expr {round(($strip + 1) * $size) - 1}]]
    set half [expr {[llength $members] / 2}]
    set down [lsort -decreasing -command by_y [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -command by_y [lrange $members $half end]]
    set order [concat $down $up]
    set centre [expr {[tcl::mathop::+ {*}[lmap inst $order { lindex [$inst getLocation] 0 }]] / double([llength $order])}]
    lappend chains [list $centre $port $order]
  }
}

# chain i joins scan_in[i] to scan_out[i], chains numbered from the west
set chain_file [open $reports/scan_chains.txt w]
set index 0
foreach chain [lsort -real -index 0 $chains] {
  lassign $chain centre port order
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
  }

  # the port's tie cell goes, and the last flop drives scan_out
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $out_term disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out_term connect $net

  puts $chain_file "chain $index clock $port length [llength $order]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  incr index
}
close $chain_file
puts "scan: [llength $chains] chains, $cfg_chains on cfg_clk, $total flops"

# placement again with the chain nets, then legal sites
global_placement -incremental -timing_driven -density $place_density
slice_release
detailed_placement

# Every port that switches meets a buffer, as sign-off asks. buffer_ports
# leaves out the clocks, the ports under case analysis and the two reset
# ports, which have no input delay in func.
buffer_ports -buffer_cell $port_buffer
foreach port {rst_n cfg_rst_n} {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_port
}

# Repair would resize or move the slot registers, which a fixed status does
# not prevent, so they are untouchable until it ends. The clock tree builder
# refuses untouchable flops, so they are freed again before the database is
# written. scan_en is under case analysis, and the tool hooks give the option
# that lets repair_design buffer it too.
set slotted [slice_fix]
set_dont_touch $slotted
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
detailed_placement
unset_dont_touch $slotted
check_placement

estimate_parasitics -placement
report_stage place $reports/3_place.metrics
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  > $reports/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
slice_report $reports/3_place_slices.rpt

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
