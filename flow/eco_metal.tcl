set started [clock seconds]
foreach part {common floorplan scan place cts route} {
  source [file dirname [info script]]/settings/$part.tcl
}
source $::env(ECO_LAYERS)
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/measure.tcl
source [file dirname [info script]]/hooks.tcl
set_wire_values

set block [ord::get_db_block]
set reports $::env(REPORTS)
set steps $::env(STEPS)

# the start as it stands
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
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

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# the cell that drives a net, which must be of the master named
proc eco_driver {net {master *}} {
  set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }]
  if {[llength $drivers] != 1} {
    error "eco: [$net getName] has [llength $drivers] drivers"
  }
  set inst [lindex $drivers 0]
  if {![string match $master [[$inst getMaster] getName]]} {
    error "eco: [$net getName] is driven by [[$inst getMaster] getName], not $master"
  }
  return $inst
}

# the single load of a net
proc eco_load {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] != 1} {
    error "eco: [$net getName] has [llength $loads] loads"
  }
  return [lindex $loads 0]
}

# A pin moved to another net takes its start net into the nets that are
# routed again in full. A start net that only gains pins keeps its wires
# and gets a branch.
set eco_lost {}
set eco_gained {}
set eco_new {}
proc eco_connect {inst pin net} {
  global eco_lost eco_gained eco_new start_nets
  set block [ord::get_db_block]
  if {![string match *dbNet $net]} {
    set name $net
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend eco_new $net
    }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[dict exists $start_nets [$old getName]]} {
      dict set eco_lost [$old getName] $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  if {[dict exists $start_nets [$net getName]]} {
    dict lappend eco_gained [$net getName] $iterm
  }
  return $net
}

# new flops join a chain after a start register, which the chain listing
# follows
set eco_chain {}
proc eco_chain_insert {after flops} {
  global eco_chain
  dict set eco_chain [string map {\\ {}} [$after getName]] [lmap flop $flops { $flop getName }]
}

# Spares and their tie nets are dont_touch. A taken spare is freed, and its
# tie net is freed for the change and held again after it.
# Spares and their tie nets are dont_touch. A taken spare is freed, and its
# tie net is freed for the change and held again after it.
# pins that a branch must not start from
set eco_no_anchor {}
proc eco_avoid_anchor {inst pin} {
  global eco_no_anchor
  lappend eco_no_anchor [$inst findITerm $pin]
}

set eco_taken {}
set eco_held_ties {}
proc eco_spare {name} {
  global eco_taken eco_held_ties
  set inst [eco_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      if {$net ni $eco_held_ties} {
        lappend eco_held_ties $net
      }
    }
  }
  lappend eco_taken $inst
  return $inst
}

# the change
source $::env(ECO_SCRIPT)
foreach net $eco_held_ties {
  $net setDoNotTouch 1
}
set rerouted [dict values $eco_lost]
set branched {}
dict for {name iterms} $eco_gained {
  if {![dict exists $eco_lost $name]} {
    dict set branched $name $iterms
  }
}
puts "eco: [llength $eco_taken] spares taken, [llength $eco_new] new nets, [llength $rerouted] nets routed again,\
  [dict size $branched] nets branched"
write_db $steps/1_netlist.odb

# the chain listing with the new flops
set listing [open $::env(CHAINS_IN)]
set lines [split [string trimright [read $listing] \n] \n]
close $listing
set out [open $reports/scan_chains.txt w]
set inserted 0
set chain_lines {}
foreach line $lines {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
    set header [list $index $clock]
    dict set chain_lines $header {}
    continue
  }
  set flop [string map {\\ {}} [string trim $line]]
  dict lappend chain_lines $header $line
  if {[dict exists $eco_chain $flop]} {
    foreach name [dict get $eco_chain $flop] {
      dict lappend chain_lines $header "  $name"
      incr inserted
    }
  }
}
dict for {header flops} $chain_lines {
  lassign $header index clock
  puts $out "chain $index clock $clock length [llength $flops]"
  puts $out [join $flops \n]
}
close $out
if {$inserted != [llength [concat {*}[dict values $eco_chain]]]} {
  error "eco: $inserted flops in the chain listing, [llength [concat {*}[dict values $eco_chain]]] planned"
}

# the nets that lost a pin lose their wires, whose layers change too
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc shape_layers {wire} {
  global itr shape
  set layers {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [dict keys $layers]
}
set layers_removed {}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    foreach layer [shape_layers [$net getWire]] {
      dict set layers_removed $layer 1
    }
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $steps/2_unrouted.odb

# A branched net keeps its wires, which the router loads as they are, and
# gets wires to its new pins alone.
proc shape_list {wire} {
  global itr shape
  set shapes {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set branch_start {}
dict for {name iterms} $branched {
  dict set branch_start $name [shape_list [[$block findNet $name] getWire]]
}

# Every other wire is held in place as special wiring, so that the router
# sees it as a fixed shape and routes only the change. The wires are
# detached and come back unchanged after routing.
set held {}
set shape_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $branched [$net getName]]} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $count]
  incr shape_count $count
}
puts "eco: [llength $held] nets held with $shape_count shapes"

# The global routes keep to the planned layers, and the detailed router
# keeps the nets of the change to their guides' layers when it routes them
# first and without timing. Its top layer stays that of the flow, because it
# routes anew any net with wires above its top layer.
set_routing_layers -signal $eco_route_layers -clock $eco_route_layers
global_route -allow_congestion -verbose
write_db $steps/3_groute.odb
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $route_top_layer -no_timing \
  -first_nets [lmap net [concat $rerouted $eco_new [lmap name [dict keys $branched] { $block findNet $name }]] { $net getName }] \
  -output_drc $reports/eco_metal_drc.rpt -verbose 1
write_db $steps/4_droute.odb

# the held wires come back, and each branch joins its net
foreach item $held {
  lassign $item net wire count
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
}

# A branched net's start shapes stay, but where the router split a wire at
# a new junction or dropped a patch under a new wire. Shapes that the start
# shapes do not cover, and start shapes that the new ones no longer cover,
# give the layers of the change.
proc rect_minus {pieces cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set left {}
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend left $piece
      continue
    }
    if {$x0 < $cx0} { lappend left [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend left [list $cx1 $y0 $x1 $y1] }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$y0 < $cy0} { lappend left [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend left [list $mx0 $cy1 $mx1 $y1] }
  }
  return $left
}
# a wire shape that the union of the same layer's shapes in a list covers
proc covered {item shapes} {
  if {[lindex $item 0] eq "via"} {
    return 0
  }
  set pieces [list [lrange $item 1 4]]
  foreach other $shapes {
    if {[lindex $other 0] eq [lindex $item 0]} {
      set pieces [rect_minus $pieces [lrange $other 1 4]]
    }
  }
  return [expr {[llength $pieces] == 0}]
}
proc item_layers {item} {
  if {[lindex $item 0] ne "via"} {
    return [list [lindex $item 0]]
  }
  return [lmap box [[[ord::get_db_tech] findVia [lindex $item 1]] getBoxes] { [$box getTechLayer] getName }]
}
set layers_branched {}
set faults {}
set uncovered {}
set new_shapes {}
dict for {name start} $branch_start {
  set now [shape_list [[$block findNet $name] getWire]]
  set added 0
  foreach item $now {
    if {$item in $start || [covered $item $start]} continue
    incr added
    lappend new_shapes "$name $item"
    foreach layer [item_layers $item] {
      dict set layers_branched $layer 1
    }
  }
  if {!$added} {
    lappend faults "$name has no new shape"
  }
  foreach item $start {
    if {$item in $now} continue
    if {![covered $item $now]} {
      lappend uncovered "$name $item"
      foreach layer [item_layers $item] {
        dict set layers_branched $layer 1
      }
    }
  }
}

foreach item $held {
  lassign $item net wire count
  set found 0
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    incr found
  }
  if {$found != $count} {
    lappend faults "[$net getName] has $found shapes, $count at the start"
  }
}
set changed [concat $rerouted $eco_new [lmap name [dict keys $branched] { $block findNet $name }]]
set layers_used [dict merge $layers_removed $layers_branched]
foreach net [concat $rerouted $eco_new] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "[$net getName] has no wire"
    continue
  }
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers_used [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers_used [[$shape getTechLayer] getName] 1
    }
  }
}
foreach layer [dict keys $layers_used] {
  if {$layer ni $eco_layers} {
    lappend faults "a wire of the change lies on $layer"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend faults "$name is new"
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend faults "$name has changed"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend faults "[llength [$block getInsts]] cells, [dict size $start_cells] at the start"
}

# the whole layout with its wires back
global_connect
drt::check_drc -output_file $reports/eco_metal_drc_check.rpt
set markers [marker_count DRC]
if {$markers} {
  lappend faults "$markers DRC markers, see eco_metal_drc_check.rpt"
}
set antennas [check_antennas -report_file $reports/eco_metal_antennas.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
set opens [wiring_faults]
if {$opens} {
  lappend faults "$opens wiring faults"
}

set report [open $reports/eco_metal.rpt w]
puts $report "spares taken: [llength $eco_taken]"
foreach inst $eco_taken {
  puts $report "  [$inst getName] [[$inst getMaster] getName]"
}
puts $report "new nets: [llength $eco_new]"
foreach net $eco_new {
  puts $report "  [$net getName]"
}
puts $report "nets routed again in full: [llength $rerouted]"
foreach net $rerouted {
  puts $report "  [$net getName]"
}
puts $report "nets branched: [dict size $branched]"
dict for {name iterms} $branched {
  puts $report "  $name to [join [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] {, }]"
}
puts $report "new shapes of branched nets: [llength $new_shapes]"
foreach item $new_shapes {
  puts $report "  $item"
}
puts $report "start shapes of branched nets no longer covered: [llength $uncovered]"
foreach item $uncovered {
  puts $report "  $item"
}
puts $report "layers of the change: [lsort [dict keys $layers_used]]"
puts $report "nets of the change: [llength $changed]"
puts $report "faults: [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
}
close $report

# listings of the spares taken and the nets of the change, for the picture
set listing [open $reports/eco_metal_cells.txt w]
foreach inst $eco_taken {
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDefUnits]}] [expr {double($y) / [$block getDefUnits]}]]
}
close $listing
set listing [open $reports/eco_metal_nets.txt w]
foreach net $changed {
  puts $listing [$net getName]
}
close $listing
if {[llength $faults]} {
  error "eco: [llength $faults] faults, see eco_metal.rpt"
}

write_db $::env(DB_OUT)
puts "eco: [expr {[clock seconds] - $started}] s"
