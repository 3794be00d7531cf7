set started [clock seconds]
foreach part {common floorplan scan place cts route spare} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/measure.tcl
source [file dirname [info script]]/hooks.tcl
source [file dirname [info script]]/slices.tcl
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS)
set steps $::env(STEPS)
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# the start as it stands
set start_cells [llength [$block getInsts]]
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# registers, which the islands must reach
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
    lappend registers $inst
  }
}

# Keep-outs: slots of the slice groups (the alignment block, each resampler
# stage column, both pass-through columns), grown by a margin. Macro halos
# have no rows, so the free-site map leaves them out by itself.
set keepouts {}
set margin [um $spare_slot_margin]
foreach {group pattern lane_regexp kind rule} $slice_groups {
  set boxes {}
  foreach inst [slice_members $pattern] {
    set key [expr {$kind eq "resampler" ? [slice_stage_key [$inst getName] $lane_regexp] : $group}]
    set box [$inst getBBox]
    if {[dict exists $boxes $key]} {
      lassign [dict get $boxes $key] x0 y0 x1 y1
      dict set boxes $key [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {key box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list $key [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
set listing [open $reports/spare_keepouts.txt w]
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  puts $listing [format "%s %.3f %.3f %.3f %.3f" $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $listing

# Free-site map: for each row, the spans that no cell but fill, no
# blockage and no keep-out covers, on the site grid.
set site [um $site_width]
set height [um $row_height]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  for {set y [expr {[$box yMin] - ([$box yMin] % $height)}]} {$y < [$box yMax]} {incr y $height} {
    if {[dict exists $rows $y]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict for {y row} $rows {
    if {$y + $height > [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach keepout $keepouts {
  lassign $keepout name x0 y0 x1 y1
  dict for {y row} $rows {
    if {$y + $height > $y0 && $y < $y1} {
      dict lappend taken $y [list $x0 $x1]
    }
  }
}

# free spans of each row, on the site grid, between the intervals given
proc span_map {blocked} {
  global rows site
  set map {}
  dict for {y segments} $rows {
    set spans {}
    set cells [lsort -integer -index 0 [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]]
    foreach segment [lsort -integer -index 0 $segments] {
      lassign $segment low high orient
      set cursor $low
      foreach cell $cells {
        lassign $cell x0 x1
        if {$x1 <= $low || $x0 >= $high} continue
        set x0 [expr {max($low, $low + (($x0 - $low) / $site) * $site)}]
        if {$x0 > $cursor} {
          lappend spans [list $cursor $x0]
        }
        set x1 [expr {$low + (($x1 - $low + $site - 1) / $site) * $site}]
        set cursor [expr {max($cursor, $x1)}]
      }
      if {$high > $cursor} {
        lappend spans [list $cursor $high]
      }
    }
    dict set map $y $spans
  }
  return $map
}
set free [span_map $taken]

# Free sites with no signal wire or via landing on M2 over them are clear,
# and the spares take those first. A spare's pins are reached from M2, and
# where a neighbour's wire runs over them the router must move it, now and
# in a later metal change.
set wired $taken
proc mark_wired {x0 y0 x1 y1} {
  global rows height
  for {set y [expr {$y0 - ($y0 % $height)}]} {$y <= $y1} {incr y $height} {
    if {[dict exists $rows $y]} {
      dict lappend ::wired $y [list $x0 $x1]
    }
  }
}
set access [um $spare_access_margin]
set decoder [odb::dbWireDecoder]
set covered 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} continue
  $decoder begin $wire
  set layer ""
  set last ""
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$step == $odb::dbWireDecoder_POINT || $step == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$step == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$layer eq "M2" && $last ne ""} {
        lassign $last ax ay
        lassign $point bx by
        mark_wired [expr {min($ax, $bx) - $access}] [expr {min($ay, $by)}] [expr {max($ax, $bx) + $access}] [expr {max($ay, $by)}]
        incr covered
      }
      set last $point
    } elseif {$step == $odb::dbWireDecoder_TECH_VIA || $step == $odb::dbWireDecoder_VIA} {
      set via [expr {$step == $odb::dbWireDecoder_TECH_VIA ? [[$decoder getTechVia] getName] : [[$decoder getVia] getName]}]
      if {$last ne "" && [regexp {^VIA(12|23)} $via]} {
        lassign $last ax ay
        mark_wired [expr {$ax - $access}] $ay [expr {$ax + $access}] $ay
        incr covered
      }
      set layer [[$decoder getLayer] getName]
    } elseif {$step == $odb::dbWireDecoder_RECT && $layer eq "M2" && $last ne ""} {
      lassign [$decoder getRect] rx0 ry0 rx1 ry1
      lassign $last ax ay
      mark_wired [expr {$ax + $rx0 - $access}] [expr {$ay + $ry0}] [expr {$ax + $rx1 + $access}] [expr {$ay + $ry1}]
    }
  }
}
set clear [span_map $wired]
unset wired
set free_sites 0
dict for {y spans} $free {
  foreach span $spans {
    incr free_sites [expr {([lindex $span 1] - [lindex $span 0]) / $site}]
  }
}
set clear_sites 0
dict for {y spans} $clear {
  foreach span $spans {
    incr clear_sites [expr {([lindex $span 1] - [lindex $span 0]) / $site}]
  }
}
puts "spares: [dict size $rows] rows, $free_sites free sites outside the keep-outs, $clear_sites of them clear of M2 wires ($covered shapes)"

# island width in database units
set island_width [[[ord::get_db] findMaster $spare_tie] getWidth]
set island_cells 1
foreach {kind master count} $spare_mix {
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "spares: no cell $master"
  }
  incr island_width [expr {$count * [$library_cell getWidth]}]
  incr island_cells $count
}

# free width in the window around a point
proc room {x y} {
  global free spare_window
  lassign $spare_window half_width half_height
  set x0 [expr {$x - [um $half_width]}]
  set x1 [expr {$x + [um $half_width]}]
  set total 0
  dict for {row spans} $free {
    if {abs($row - $y) > [um $half_height]} continue
    foreach span $spans {
      lassign $span a b
      set overlap [expr {min($b, $x1) - max($a, $x0)}]
      if {$overlap > 0} {
        incr total $overlap
      }
    }
  }
  return $total
}

# Candidate points on a grid over the core. Registers go into bins as large
# as the grid's step times two, so that a candidate scans only the bins
# within its reach.
set core [$block getCoreArea]
set pitch [um $spare_candidate_pitch]
set reach [um $spare_reach]
set bin [expr {2 * $pitch}]
set bins {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] [list [$inst getName] $x $y]
}
proc within {x y radius} {
  global bins bin
  set found {}
  set span [expr {$radius / $bin + 1}]
  set column [expr {$x / $bin}]
  set line [expr {$y / $bin}]
  for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
    for {set j [expr {$line - $span}]} {$j <= $line + $span} {incr j} {
      if {![dict exists $bins $i,$j]} continue
      foreach register [dict get $bins $i,$j] {
        lassign $register name rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $radius} {
          lappend found $name
        }
      }
    }
  }
  return $found
}
set candidates {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set outside 1
    foreach keepout $keepouts {
      lassign $keepout name x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set outside 0
        break
      }
    }
    if {$outside} {
      lappend candidates [list $x $y]
    }
  }
}

# Greedy cover: the candidate that reaches most registers not yet reached
# becomes an island, if it has room. Counts only fall, so a candidate is
# counted again only when it comes to the top. Registers that no candidate
# reaches at the first radius are covered at the next.
set uncovered {}
foreach inst $registers {
  dict set uncovered [$inst getName] 1
}
set needed [expr {round($spare_room * $island_width)}]
set targets {}
foreach radius $spare_aim {
  set aim [um $radius]
  set queue {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate x y
    set count 0
    foreach name [within $x $y $aim] {
      if {[dict exists $uncovered $name]} {
        incr count
      }
    }
    if {$count} {
      lappend queue [list $count $index $x $y]
    }
    incr index
  }
  while {[dict size $uncovered] && [llength $queue]} {
    set queue [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $queue]]
    lassign [lindex $queue 0] stale index x y
    set count 0
    foreach name [within $x $y $aim] {
      if {[dict exists $uncovered $name]} {
        incr count
      }
    }
    if {$count == 0} {
      set queue [lrange $queue 1 end]
      continue
    }
    if {$count < $stale} {
      set queue [lreplace $queue 0 0 [list $count $index $x $y]]
      continue
    }
    set queue [lrange $queue 1 end]
    if {[room $x $y] < $needed} continue
    lappend targets [list $x $y]
    foreach name [within $x $y $aim] {
      dict unset uncovered $name
    }
  }
  puts "spares: [llength $targets] islands after the cover at $radius um, [dict size $uncovered] registers left"
}
if {[dict size $uncovered]} {
  foreach name [lrange [dict keys $uncovered] 0 20] {
    lassign [[$block findInst $name] getLocation] x y
    puts [format "spares: no island for %s at %.2f %.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  error "spares: [dict size $uncovered] registers have no candidate within [lindex $spare_aim end] um"
}
puts "spares: [llength $targets] islands"

# islands named from the south-west, row by row of 20 um
set targets [lsort -command {apply {{a b} {
  set band [expr {[lindex $a 1] / [um 20] - [lindex $b 1] / [um 20]}]
  expr {$band ? $band : [lindex $a 0] - [lindex $b 0]}
}}} $targets]

# Each cell of an island takes the clear span nearest to the island's point,
# in rows within the row span, or the nearest free one where no clear span
# lies within the clear reach. What it takes leaves both maps.
proc nearest_span {map x y width} {
  global site spare_row_span
  set best {}
  dict for {row spans} $map {
    set dy [expr {abs($row - $y)}]
    if {$dy > [um $spare_row_span]} continue
    foreach span $spans {
      lassign $span a b
      if {$b - $a >= $width} {
        set left [expr {$x - $width / 2}]
        set left [expr {$a + (($left - $a) / $site) * $site}]
        set left [expr {min(max($left, $a), $b - $width)}]
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $left]
        }
      }
    }
  }
  return $best
}
proc cut_span {map_name row left right} {
  upvar $map_name map
  set kept {}
  foreach span [dict get $map $row] {
    lassign $span a b
    if {$b <= $left || $a >= $right} {
      lappend kept $span
      continue
    }
    if {$a < $left} {
      lappend kept [list $a $left]
    }
    if {$b > $right} {
      lappend kept [list $right $b]
    }
  }
  dict set map $row $kept
}
set clear_taken 0
proc take_site {x y width} {
  global free clear spare_clear_reach clear_taken
  set best [nearest_span $clear $x $y $width]
  if {$best ne "" && [lindex $best 0] <= [um $spare_clear_reach]} {
    incr clear_taken
  } else {
    set best [nearest_span $free $x $y $width]
  }
  if {$best eq ""} {
    return ""
  }
  lassign $best cost row left
  cut_span free $row $left [expr {$left + $width}]
  cut_span clear $row $left [expr {$left + $width}]
  return [list $left $row]
}

remove_fillers
global_route -start_incremental

# the islands: cells with every input on the island's tie net, outputs open
set spare_cells {}
set islands {}
set number 0
foreach target $targets {
  lassign $target x y
  set island [format "%si%02d" $spare_prefix $number]
  set tie_net [odb::dbNet_create $block ${island}_low]
  set members [list [list tie $spare_tie]]
  foreach {kind master count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      lappend members [list $kind$i $master]
    }
  }
  set cells {}
  foreach member $members {
    lassign $member suffix master
    set library_cell [[ord::get_db] findMaster $master]
    set place [take_site $x $y [$library_cell getWidth]]
    if {$place eq ""} {
      error "spares: no room for $master of $island"
    }
    lassign $place left row
    set inst [odb::dbInst_create $block $library_cell ${island}_$suffix]
    $inst setOrient [lindex [dict get $rows $row] 0 2]
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {$suffix eq "tie"} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  lappend spare_cells {*}$cells
  dict set islands $island $cells
  incr number
}
global_connect
puts "spares: [llength $spare_cells] cells in [dict size $islands] islands, $clear_taken of them on sites clear of M2 wires"
write_db $steps/1_islands.odb

# only the spares move in legalization, and they should not need to
set kept {}
foreach inst [$block getInsts] {
  if {$inst ni $spare_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set before [lmap inst $spare_cells { $inst getLocation }]
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $spare_cells location $before {
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
puts "spares: legalization moved $moved spare cells"
check_placement

# spares keep their cells and ties through every later repair
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
dict for {island cells} $islands {
  [$block findNet ${island}_low] setDoNotTouch 1
}

# fill again under its own names, then the gaps
set refilled 0
foreach filler $fillers {
  lassign $filler name master location orient
  set library_cell [[ord::get_db] findMaster $master]
  lassign $location x0 y0
  set x1 [expr {$x0 + [$library_cell getWidth]}]
  set y1 [expr {$y0 + [$library_cell getHeight]}]
  set clear 1
  foreach inst $spare_cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $library_cell $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setSourceType DIST
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
filler_placement -prefix spare_fill_ $filler_cells
global_connect
check_placement
puts "spares: [expr {[llength $fillers] - $refilled}] fillers gave way to spares"
write_db $steps/2_place.odb

# islands as placed: centre of the cells' box, and the register reach
set listing [open $reports/spare_islands.txt w]
set centres {}
dict for {island cells} $islands {
  set x0 1e12
  set y0 1e12
  set x1 0
  set y1 0
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  dict set centres $island [list $cx $cy]
  puts $listing [format "%s %.3f %.3f %.3f %.3f %d" $island [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [llength $cells]]
}
close $listing
set worst {0 {} {}}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set nearest {}
  dict for {island centre} $centres {
    lassign $centre cx cy
    set span [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $span < [lindex $nearest 0]} {
      set nearest [list $span $island]
    }
  }
  if {[lindex $nearest 0] > [lindex $worst 0]} {
    set worst [list [lindex $nearest 0] [$inst getName] [lindex $nearest 1]]
  }
}
lassign $worst span register island
puts [format "spares: worst reach %.2f um, %s to %s" [expr {double($span) / $dbu}] $register $island]
if {$span > $reach} {
  error "spares: $register lies [expr {double($span) / $dbu}] um from the nearest island"
}

# the tie nets are routed on their own
global_route -end_incremental
write_db $steps/3_groute.odb
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/spares_drc.rpt -verbose 1
global_connect
drt::check_drc -output_file $reports/spares_drc_check.rpt
set markers [marker_count DRC]
set antennas [check_antennas -report_file $reports/spares_antennas.rpt]
set opens [wiring_faults]
write_db $::env(DB_OUT)
read_extracted $::env(SPEF_OUT)

set metrics [open $reports/spares.metrics w]
puts $metrics "islands [dict size $islands]"
puts $metrics "cells_added [llength $spare_cells]"
puts $metrics "cells_per_island $island_cells"
puts $metrics "tie_nets [dict size $islands]"
puts $metrics "registers [llength $registers]"
puts $metrics [format "worst_reach_um %.3f" [expr {double($span) / $dbu}]]
puts $metrics "worst_reach_register $register"
puts $metrics "cells_on_clear_sites $clear_taken"
puts $metrics "legalization_moves $moved"
puts $metrics "fillers_replaced [expr {[llength $fillers] - $refilled}]"
puts $metrics "drc_markers $markers"
puts $metrics "antenna_violations $antennas"
puts $metrics "wiring_faults $opens"
puts $metrics "wall_s [expr {[clock seconds] - $started}]"
close $metrics
