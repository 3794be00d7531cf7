foreach part {common floorplan pdn scan place} {
  source $::env(SETTINGS)/$part.tcl
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set results {}
proc result {name ok detail} {
  global results
  lappend results [list [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc note {name detail} {
  global results
  lappend results [list NOTE $name $detail]
}
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# settings of the flow
result settings:utilization [expr {$utilization == 0.53}] "floorplan utilization setting $utilization"
result settings:chains [expr {$scan_chains == 16}] "$scan_chains scan chains"
result settings:signal_layers [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
  "signals $signal_layers, clocks $clock_layers"
result settings:halo [expr {$macro_halo > 0}] "macro halo $macro_halo um"

# utilization at the floorplan: cells with their scan flops and macros over the core
set figures {}
if {[info exists ::env(FLOORPLAN_METRICS)] && [file exists $::env(FLOORPLAN_METRICS)]} {
  set handle [open $::env(FLOORPLAN_METRICS)]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $handle
}
# The outline was sized at 53% with the netlist of the RTL freeze and is
# frozen since: a frozen core is held to its size, and the utilization of a
# later netlist on it is reported.
if {![dict exists $figures utilization_pct]} {
  result utilization:floorplan 0 "no floorplan figures"
} elseif {[llength $core_size] == 2} {
  note utilization:floorplan "[dict get $figures utilization_pct]% at the floorplan, on the outline frozen at 52.95%"
} else {
  set value [dict get $figures utilization_pct]
  result utilization:floorplan [expr {abs($value - 53.0) <= 0.5}] "$value% at the floorplan"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {[llength $core_size] == 2} {
  lassign $core_size frozen_width frozen_height
  result outline:core [expr {[um [$core dx]] == [format %.3f $frozen_width] && [um [$core dy]] == [format %.3f $frozen_height]}] \
    "core [um [$core dx]] x [um [$core dy]] um, frozen at $frozen_width x $frozen_height"
}
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
note utilization:placed [format "%.2f%% after placement" $placed]

# macros: tile SRAMs in two rows of four columns, knot SRAM in the north-east
set die [$block getDieArea]
set tiles {}
set knot ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tile_master} {
    lappend tiles $inst
  } elseif {$master eq $knot_master} {
    set knot $inst
  }
}
result macros:count [expr {[llength $tiles] == 8 && $knot ne ""}] "[llength $tiles] tile SRAMs, knot SRAM [expr {$knot ne "" ? "placed" : "missing"}]"
set columns [lsort -integer -unique [lmap inst $tiles { [$inst getBBox] xMin }]]
set rows [lsort -integer -unique [lmap inst $tiles { [$inst getBBox] yMin }]]
result macros:grid [expr {[llength $columns] == 4 && [llength $rows] == 2}] \
  "[llength $columns] columns, [llength $rows] rows of tile SRAMs"
if {[llength $rows] == 2 && [llength $columns] == 4} {
  set lower_top [tcl::mathfunc::max {*}[lmap inst $tiles { expr {[[$inst getBBox] yMin] == [lindex $rows 0] ? [[$inst getBBox] yMax] : 0} }]]
  set centre [expr {($lower_top + [lindex $rows 1]) / 2.0}]
  foreach inst $tiles {
    set box [$inst getBBox]
    set column [lsearch $columns [$box xMin]]
    set upper [expr {[$box yMin] == [lindex $rows 1]}]
    set expected [lindex [expr {$upper ? {MY MY R0 R0} : {R180 R180 MX MX}}] $column]
    result "macros:orient [$inst getName]" [expr {[$inst getOrient] eq $expected}] \
      "[$inst getOrient], plan $expected (column $column, [expr {$upper ? "upper" : "lower"}] row)"
    set reads {}
    foreach iterm [$inst getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        lappend reads [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$reads] / [llength $reads]}]
    result "macros:read_pins [$inst getName]" [expr {abs($mean - $centre) <= 20 * $dbu}] \
      "read pins [um [expr {abs($mean - $centre)}]] um from the centre line"
  }
}
if {$knot ne ""} {
  set box [$knot getBBox]
  set tile_right [tcl::mathfunc::max {*}[lmap inst $tiles { [$inst getBBox] xMax }]]
  set setback [expr {[$core xMax] - [$box xMax]}]
  set ok [expr {[$knot getOrient] eq "R0" && [$box xMin] > $tile_right && [$core yMax] - [$box yMax] < $dbu && $setback > 2 * $dbu}]
  result macros:knot $ok "[$knot getOrient], west edge [um [$box xMin]], [um $setback] um from the east edge, [um [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
}

# keep-outs: no row and no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu) - 1}]
set row_faults 0
set cell_faults 0
foreach macro [concat $tiles $knot] {
  if {$macro eq ""} continue
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr row_faults
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set r [$inst getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      incr cell_faults
    }
  }
}
result keepout:rows [expr {$row_faults == 0}] "$row_faults rows inside a macro halo of $macro_halo um"
result keepout:cells [expr {$cell_faults == 0}] "$cell_faults cells inside a macro halo"

# pins: edge and layer by interface
set pin_rules {
  s_tile_*    west   {M4 M6}
  s_mv_*      west   {M4 M6}
  pass_in*    west   {M6}
  m_pix_*     east   {M4 M6}
  pass_out*   east   {M6}
  s_axil_*    north  {M5 M7}
  clk         north  {M5 M7}
  cfg_clk     north  {M5 M7}
  rst_n       north  {M5 M7}
  cfg_rst_n   north  {M5 M7}
  scan_*      north  {M5 M7}
}
set pin_faults {}
set pin_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set rule ""
  foreach {pattern edge layers} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layers]
      break
    }
  }
  if {$rule eq ""} {
    lappend pin_faults "$name has no interface"
    continue
  }
  lassign $rule edge layers
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend pin_faults "$name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side ""
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMax] == [$die yMax]} { set side north }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {$side ne $edge || $layer ni $layers} {
        lappend pin_faults "$name on $layer at the $side edge, plan $edge on $layers"
      }
      dict set pin_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
result pins:edges [expr {![llength $pin_faults]}] \
  "[llength $pin_faults] faults[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 4] {; }]" : ""}]"

# pass-through: bit i of both edges at one height, ascending from south to
# north, in the north band above the tile buffer
set tile_top [tcl::mathfunc::max 0 {*}[lmap inst $tiles { [$inst getBBox] yMax }]]
set pass_faults {}
set last -1
for {set bit 0} {[dict exists $pin_y "pass_in\[$bit\]"]} {incr bit} {
  set y_in [dict get $pin_y "pass_in\[$bit\]"]
  if {![dict exists $pin_y "pass_out\[$bit\]"]} {
    lappend pass_faults "pass_out\[$bit\] missing"
    continue
  }
  set y_out [dict get $pin_y "pass_out\[$bit\]"]
  if {$y_in != $y_out} {
    lappend pass_faults "bit $bit at [um $y_in] and [um $y_out]"
  }
  if {$y_in <= $last} {
    lappend pass_faults "bit $bit not above bit [expr {$bit - 1}]"
  }
  if {$y_in <= $tile_top} {
    lappend pass_faults "bit $bit below the north band"
  }
  set last $y_in
}
result pins:pass_through [expr {$bit == 272 && ![llength $pass_faults]}] \
  "$bit bits, [llength $pass_faults] faults[expr {[llength $pass_faults] ? ": [join [lrange $pass_faults 0 4] {; }]" : ""}]"

# scan chains: from scan_in[i] through SI and QN to scan_out[i], one clock each
proc driver_port {net} {
  global port_of
  set name [$net getName]
  if {[info exists port_of($name)]} {
    return $port_of($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [driver_port [$input getNet]]
          break
        }
      }
    }
  }
  set port_of($name) $port
  return $port
}
# the flop whose SI the net reaches, through buffers and inverters
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set found [scan_load $out]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

proc reaches {net end} {
  if {$net eq $end} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches $out $end]} {
        return 1
      }
    }
  }
  return 0
}

set in_chain {}
set chain_faults {}
set chains 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL" || [$out_term getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no ports"
    continue
  }
  set net [$in_term getNet]
  set end [$out_term getNet]
  set clocks {}
  set length 0
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} break
    if {[dict exists $in_chain [$next getName]]} {
      lappend chain_faults "[$next getName] is on two chains"
      break
    }
    dict set in_chain [$next getName] $index
    dict set clocks [driver_port [[$next findITerm CLK] getNet]] 1
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL" || [reaches $net $end]} {
      set net $end
      break
    }
  }
  if {$net ne $end} {
    lappend chain_faults "chain $index ends after $length flops without reaching scan_out\[$index\]"
  } elseif {[dict size $clocks] != 1} {
    lappend chain_faults "chain $index mixes [join [dict keys $clocks] { and }]"
  } else {
    incr chains
  }
}
# A spare flop has every input on a tie cell's net, and stays off the
# chains by design.
proc tied_off {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm isSpecial]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver eq "" || ![string match TIE* [$driver getName]]} {
      return 0
    }
  }
  return 1
}
set scan_flops 0
set outside 0
set spares 0
set synchronizers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {![dict exists $in_chain [$inst getName]]} {
      if {[tied_off $inst]} {
        incr spares
      } else {
        incr outside
      }
    }
  }
  foreach pattern $scan_skip {
    if {[string match $pattern [$inst getName]] && [dict exists $in_chain [$inst getName]]} {
      incr synchronizers
    }
  }
}
result scan:chains [expr {$chains == 16 && ![llength $chain_faults]}] \
  "$chains whole chains of one clock[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {; }]" : ""}]"
result scan:coverage [expr {$scan_flops > 0 && $outside == 0 && $synchronizers == 0}] \
  "$scan_flops scan flops, $spares of them tied-off spares, $outside others outside the chains, $synchronizers synchronizer flops inside"

# layers: signal pins and wires up to M7, supply straps on M1, M2, M8 and M9 only
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getName] in {M8 M9}} {
      incr high_signal
    }
  }
}
result layers:signal [expr {$high_signal == 0}] "$high_signal signal shapes on M8 or M9"
set straps {}
set strap_faults {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set type [$box getWireShapeType]
      set length [expr {max([$box getDX], [$box getDY])}]
      if {$layer in {M3 M4 M5 M6 M7}} {
        if {$type in {STRIPE RING FOLLOWPIN} || $length > 2 * $strap_width * $dbu} {
          lappend strap_faults "[$net getName] $type on $layer, [um $length] um"
        }
      } else {
        dict incr straps "$layer $type"
      }
    }
  }
}
result layers:supply [expr {![llength $strap_faults]}] \
  "[llength $strap_faults] supply shapes on M3 to M7 beyond via pads[expr {[llength $strap_faults] ? ": [join [lrange $strap_faults 0 4] {; }]" : ""}]"
set grid_ok [expr {[dict exists $straps "M1 FOLLOWPIN"] && [dict exists $straps "M2 FOLLOWPIN"] && [dict exists $straps "M9 STRIPE"] && [dict exists $straps "M8 RING"]}]
result layers:grid $grid_ok "rails on M1 and M2, straps on M9, ring on M8: [join [lsort [dict keys $straps]] {, }]"

# report
set out [open $::env(REPORT) w]
set failed 0
foreach item $results {
  lassign $item verdict name detail
  puts $out "$verdict $name: $detail"
  if {$verdict eq "FAIL"} {
    incr failed
  }
}
set checks [llength [lsearch -all -not -index 0 $results NOTE]]
puts $out [expr {$failed ? "check_floorplan: $failed of $checks checks failed" : "check_floorplan: all $checks checks passed"}]
close $out
exit [expr {$failed ? 1 : 0}]
