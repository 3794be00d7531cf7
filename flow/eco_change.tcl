set started [clock seconds]
foreach part {common floorplan scan place cts route eco} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/measure.tcl
source [file dirname [info script]]/hooks.tcl
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set reports $::env(REPORTS)
set steps $::env(STEPS)

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# the start as it stands, to find what the change touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# registers by their RTL name, without the suffix that synthesis gives them
set eco_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] {} name
    dict lappend eco_registers $name $inst
  }
}

proc eco_register {name} {
  global eco_registers
  if {![dict exists $eco_registers $name] || [llength [dict get $eco_registers $name]] != 1} {
    error "eco: no single register $name"
  }
  return [dict get $eco_registers $name]
}

proc eco_pin_net {inst pin} {
  if {![string match *dbInst $inst]} {
    set name $inst
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_register_qn {name} {
  return [eco_pin_net [eco_register $name] QN]
}

# a net by object, by the name of a start net, or new under its name
proc eco_net {net} {
  if {[string match *dbNet $net]} {
    return $net
  }
  set block [ord::get_db_block]
  set found [$block findNet $net]
  if {$found ne "NULL"} {
    return $found
  }
  return [odb::dbNet_create $block $net]
}

set eco_cells {}
set eco_flops {}
proc eco_cell {name master args} {
  global eco_cells
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name exists"
  }
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $library_cell $name]
  foreach {pin net} $args {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect [eco_net $net]
  }
  lappend eco_cells $inst
  return $inst
}

proc eco_flop {name clock data output} {
  global eco_flops scan_master
  set name [string map {[ \\[ ] \\]} $name]
  lappend eco_flops [eco_cell $name ${scan_master}_R CLK $clock D $data QN $output]
}

# moves a register's input pin to a new net and returns the net it had
proc eco_take_input {name pin net} {
  set iterm [[eco_register $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $net]
  return $old
}

# the one net that the drivers of two registers' pins both read
proc eco_shared_input {first second pin} {
  set inputs {}
  foreach name [list $first $second] {
    set driver {}
    foreach iterm [[eco_pin_net [eco_register $name] $pin] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: $name/$pin has no driving cell"
    }
    lappend inputs [lmap iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] getName } else continue
    }]
  }
  set shared [lmap net [lindex $inputs 0] { if {$net in [lindex $inputs 1]} { set net } else continue }]
  if {[llength $shared] != 1} {
    error "eco: $first and $second share [llength $shared] inputs at $pin"
  }
  return [[ord::get_db_block] findNet [lindex $shared 0]]
}

# Fill makes way for the new cells only where they land: every other filler
# keeps its name and place.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# the change
source $::env(ECO_SCRIPT)
global_connect
puts "eco: [llength $eco_cells] cells added, [llength $eco_flops] of them registers"
write_db $steps/1_netlist.odb

# Each new cell goes to the mean of the start pins on its nets, the clock and
# reset nets aside; cells between new cells follow in a few passes.
set ignored [list $cfg_reset $core_reset $cfg_clock $core_clock]
set anchors {}
foreach inst $eco_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net in $ignored} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && $neighbour ni $eco_cells} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  dict set anchors $inst $points
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set position {}
foreach inst $eco_cells {
  set points [dict get $anchors $inst]
  dict set position $inst [expr {[llength $points] ? [list \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]] : $centre}]
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_cells {
    set points [dict get $anchors $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net in $ignored} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && $neighbour in $eco_cells} {
          lappend points [dict get $position $neighbour]
        }
      }
    }
    if {[llength $points]} {
      dict set position $inst [list \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    }
  }
}
foreach inst $eco_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# only the new cells move in legalization
set kept {}
foreach inst [$block getInsts] {
  if {$inst ni $eco_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement

# fill again, under its own names, then the gaps
set refilled 0
foreach filler $fillers {
  lassign $filler name master location orient
  set library_cell [[ord::get_db] findMaster $master]
  set x0 [lindex $location 0]
  set y0 [lindex $location 1]
  set x1 [expr {$x0 + [$library_cell getWidth]}]
  set y1 [expr {$y0 + [$library_cell getHeight]}]
  set free 1
  foreach inst $eco_cells {
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $library_cell $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setSourceType DIST
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
filler_placement -prefix eco1_fill_ $filler_cells
global_connect
check_placement
puts "eco: [expr {[llength $fillers] - $refilled}] fillers gave way to the new cells"

# A new clock or reset pin joins the branch of its tree nearest to its cell,
# so that the start tree's wires and arrivals stay as they were: a flop the
# leaf of the nearest flop behind the same clock gate, a reset pin the
# nearest net behind the synchronizer's buffers.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set sources {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$inst in $eco_cells || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
      || ![[$inst getMaster] isSequential]} continue
  set net [$clock_pin getNet]
  if {![dict exists $sources [$net getName]]} {
    dict set sources [$net getName] [clock_source $net]
  }
  dict lappend leaves [dict get $sources [$net getName]] $inst
}
foreach flop $eco_flops {
  set pin [$flop findITerm CLK]
  set source [clock_source [$pin getNet]]
  set best {}
  foreach inst [dict get $leaves $source] {
    set span [distance $flop $inst]
    if {$best eq "" || $span < [lindex $best 0]} {
      set best [list $span $inst]
    }
  }
  set leaf [[[lindex $best 1] findITerm CLK] getNet]
  $pin disconnect
  $pin connect $leaf
  puts "eco: [$flop getName] is clocked from [$leaf getName]"
}
foreach root [list $core_reset $cfg_reset] {
  set branches [list [list $root 0]]
  for {set at 0} {$at < [llength $branches]} {incr at} {
    lassign [lindex $branches $at] net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
  }
  set branches [lmap branch $branches { if {[lindex $branch 1]} continue; lindex $branch 0 }]
  foreach inst $eco_cells {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne $root} continue
      set best {}
      foreach net $branches {
        set span [distance $inst [[net_driver $net] getInst]]
        if {$best eq "" || $span < [lindex $best 0]} {
          set best [list $span $net]
        }
      }
      $pin disconnect
      $pin connect [lindex $best 1]
    }
  }
  puts "eco: reset pins on [$root getName] choose among [llength $branches] branches of its polarity"
}

# New registers join the scan chain of their clock whose flop is nearest,
# in front of that flop.
set chains {}
set chain_file [open $::env(CHAINS_IN)]
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length \d+} $line -> index clock]} {
    dict set chains $index [list $clock {}]
  } elseif {[string trim $line] ne ""} {
    lassign [dict get $chains $index] clock members
    dict set chains $index [list $clock [concat $members [list [string trim $line]]]]
  }
}
close $chain_file
set clock_of {}
dict for {index chain} $chains {
  lassign $chain clock members
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: chain $index names $name, which is not in the design"
    }
    dict set clock_of [[[$inst findITerm CLK] getNet] getName] $clock
  }
}
foreach flop $eco_flops {
  set clock_net [[$flop findITerm CLK] getNet]
  if {![dict exists $clock_of [$clock_net getName]]} {
    error "eco: [$flop getName] is on a clock net without a chain"
  }
  set clock [dict get $clock_of [$clock_net getName]]
  set best {}
  dict for {index chain} $chains {
    lassign $chain chain_clock members
    if {$chain_clock ne $clock} continue
    foreach name $members {
      set inst [$block findInst $name]
      set span [distance $flop $inst]
      if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span $index $name]
      }
    }
  }
  lassign $best span index name
  set next [$block findInst $name]
  set scan_input [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_input
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  lassign [dict get $chains $index] chain_clock members
  set at [lsearch -exact $members $name]
  dict set chains $index [list $chain_clock [linsert $members $at [$flop getName]]]
  puts "eco: [$flop getName] joins chain $index in front of $name, [expr {double($span) / [$block getDefUnits]}] um away"
}
set chain_file [open $reports/scan_chains.txt w]
dict for {index chain} $chains {
  lassign $chain clock members
  puts $chain_file "chain $index clock $clock length [llength $members]"
  foreach name $members {
    puts $chain_file "  $name"
  }
  set length [chain_length $index]
  if {$length != [llength $members]} {
    error "eco: chain $index runs through $length flops, [llength $members] listed"
  }
}
close $chain_file
write_db $steps/2_place.odb

# the wires of every net whose pins changed, or that reaches a new cell, go
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach inst $eco_cells {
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
global_route -end_incremental
write_db $steps/3_groute.odb

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/eco_change_drc.rpt -verbose 1
global_connect
drt::check_drc -output_file $reports/eco_change_drc_check.rpt
set markers [marker_count DRC]
set antennas [check_antennas -report_file $reports/eco_change_antennas.rpt]
set opens [wiring_faults]
write_db $::env(DB_OUT)
read_extracted $::env(SPEF_OUT)

# what the change added and rerouted, for the run record and the picture
set dbu [$block getDefUnits]
set listing [open $reports/eco_change_cells.txt w]
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing
set listing [open $reports/eco_change_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing

set metrics [open $reports/eco_change.metrics w]
puts $metrics "cells_added [llength $eco_cells]"
puts $metrics "registers_added [llength $eco_flops]"
puts $metrics "fillers_replaced [expr {[llength $fillers] - $refilled}]"
puts $metrics "nets_rerouted [dict size $touched]"
puts $metrics "drc_markers $markers"
puts $metrics "antenna_violations $antennas"
puts $metrics "wiring_faults $opens"
puts $metrics "wall_s [expr {[clock seconds] - $started}]"
close $metrics
