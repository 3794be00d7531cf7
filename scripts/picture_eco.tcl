source [file dirname [info script]]/../flow/settings/common.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc listing {path} {
  if {![file exists $path]} {
    error "picture_eco: no listing $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {![llength $lines] || [lindex $lines 0] eq ""} {
    error "picture_eco: $path is empty"
  }
  return $lines
}

# new cells by the change listing, placed as the final layout has them
set new_logic {}
set new_flops {}
set moved 0
foreach line [listing $::env(CELLS)] {
  if {![regexp {^(\S+)\s+(\S+)\s+([-0-9.]+)\s+([-0-9.]+)$} $line -> cell master x y]} {
    error "picture_eco: cannot read the line '$line' of $::env(CELLS)"
  }
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "picture_eco: $cell is not in $::env(DEF)"
  }
  lassign [$inst getLocation] final_x final_y
  if {abs($final_x - $x * $dbu) > 1 || abs($final_y - $y * $dbu) > 1 || [[$inst getMaster] getName] ne $master} {
    incr moved
  }
  if {[[$inst getMaster] isSequential]} {
    lappend new_flops $inst
  } else {
    lappend new_logic $inst
  }
}
if {![llength $new_logic] || ![llength $new_flops]} {
  error "picture_eco: [llength $new_logic] new logic cells and [llength $new_flops] new flops listed"
}

set rerouted {}
foreach line [listing $::env(NETS)] {
  set net [$block findNet [string trim $line]]
  if {$net eq "NULL"} {
    error "picture_eco: net $line is not in $::env(DEF)"
  }
  lappend rerouted $net
}

# new logic, new flops and rerouted wires: highlight group of the GUI and
# the colour drawn over the small picture. The GUI draws the groups in
# order, so the wires take group 0 to stay under the cells.
set logic_colour #e00000
set flop_colour #0030ff
set wire_colour #00a000
foreach net $rerouted {
  gui::highlight_net [$net getName] 0
}
foreach inst $new_logic {
  gui::highlight_inst [$inst getName] 4
}
foreach inst $new_flops {
  gui::highlight_inst [$inst getName] 7
}

# cells and macros without wires, supply or names
gui::set_display_controls "Misc/Background" color white
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Physical/Tie high/low" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false

# The layout is drawn with a row three pixels high, as for the floorplan
# picture, and averaged down to half. The picture is twice the size of its
# copy under doc/images, so every mark and text below is drawn at twice the
# size it has in the copy.
set name $::env(NAME)
set resolution [expr {$row_height / 3}]
set large_width [expr {4 * int(ceil($die_width / $resolution / 4))}]
set large_height [expr {4 * int(ceil($die_height / $resolution / 4))}]
set large $::env(IMAGES)/${name}_large.png
set area_top [expr {$die_bottom + $large_height * $resolution}]
save_image -area [list $die_left [expr {$die_bottom - $resolution / 4}] \
  [expr {$die_left + $large_width * $resolution}] $area_top] -width $large_width $large
set width [expr {$large_width / 2}]
set height [expr {$large_height / 2}]
set scale [expr {0.5 / $resolution}]
set margin 50

proc to_image {x y} {
  global margin scale die_left area_top
  return [list [expr {$margin + ($x - $die_left) * $scale}] [expr {$margin + ($area_top - $y) * $scale}]]
}

# Rerouted wires are traced from the database and drawn over the small
# picture, because a one-pixel wire of the large image fades to a trace when
# averaged down.
set segments {}
set wire_length 0.0
set decoder [odb::dbWireDecoder]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "picture_eco: net [$net getName] has no wire"
  }
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $point ne $last} {
        lassign $last x0 y0
        lassign $point x1 y1
        set wire_length [expr {$wire_length + double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
        set from [to_image [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
        set to [to_image [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
        lappend segments [format "line %.1f,%.1f %.1f,%.1f" {*}$from {*}$to]
      }
      set last $point
    }
  }
}
set segments [lsort -unique $segments]

# Clusters join cells less than 6 um apart, then any two whose rings would
# overlap, so that each ring stands for one place in the layout.
set gap 6.0
set ring_margin 2.0
set clusters {}
foreach inst [concat $new_logic $new_flops] {
  set box [$inst getBBox]
  lappend clusters [list [list $inst] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
proc ring {cluster} {
  global ring_margin
  lassign $cluster members left bottom right top
  set radius [expr {hypot($right - $left, $top - $bottom) / 2 + $ring_margin}]
  return [list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $radius]
}
set merged 1
while {$merged} {
  set merged 0
  for {set first 0} {$first < [llength $clusters] && !$merged} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $clusters]} {incr second} {
      lassign [lindex $clusters $first] members_a left_a bottom_a right_a top_a
      lassign [lindex $clusters $second] members_b left_b bottom_b right_b top_b
      set apart [expr {max($left_b - $right_a, $left_a - $right_b, $bottom_b - $top_a, $bottom_a - $top_b)}]
      lassign [ring [lindex $clusters $first]] x_a y_a radius_a
      lassign [ring [lindex $clusters $second]] x_b y_b radius_b
      if {$apart < $gap || hypot($x_a - $x_b, $y_a - $y_b) < $radius_a + $radius_b} {
        set joined [list [concat $members_a $members_b] [expr {min($left_a, $left_b)}] \
          [expr {min($bottom_a, $bottom_b)}] [expr {max($right_a, $right_b)}] [expr {max($top_a, $top_b)}]]
        set clusters [lreplace $clusters $second $second]
        lset clusters $first $joined
        set merged 1
        break
      }
    }
  }
}
# numbered from west to east
set clusters [lsort -command {apply {{a b} {
  lassign [ring $a] x_a y_a
  lassign [ring $b] x_b y_b
  expr {$x_a < $x_b ? -1 : $x_a > $x_b ? 1 : 0}
}}} $clusters]

# The macros' own outlines fade with the cells, so they are drawn again.
set macros "fill #f4f4f4 stroke #a8a8a8 stroke-width 2 "
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign [to_image [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] left top
  lassign [to_image [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] right bottom
  append macros [format "rectangle %.1f,%.1f %.1f,%.1f " $left $top $right $bottom]
}

# New cells are drawn at least three pixels wide in the copy, and the ring
# of a cluster at least 16 pixels across.
set marks {}
foreach {members colour} [list $new_logic $logic_colour $new_flops $flop_colour] {
  append marks "fill $colour stroke none "
  foreach inst $members {
    set box [$inst getBBox]
    lassign [to_image [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] left top
    lassign [to_image [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] right bottom
    set middle_x [expr {($left + $right) / 2}]
    set middle_y [expr {($top + $bottom) / 2}]
    set half_x [expr {max(($right - $left) / 2, 3)}]
    set half_y [expr {max(($bottom - $top) / 2, 3)}]
    append marks [format "rectangle %.1f,%.1f %.1f,%.1f " [expr {$middle_x - $half_x}] [expr {$middle_y - $half_y}] \
      [expr {$middle_x + $half_x}] [expr {$middle_y + $half_y}]]
  }
}
set rings "fill none stroke #000000 stroke-width 3 "
set labels "fill #000000 stroke none "
set index 0
foreach cluster $clusters {
  incr index
  lassign [ring $cluster] x y radius
  lassign [to_image $x $y] centre_x centre_y
  set radius [expr {max($radius * $scale, 16)}]
  append rings [format "circle %.1f,%.1f %.1f,%.1f " $centre_x $centre_y [expr {$centre_x + $radius}] $centre_y]
  append labels [format "text %.1f,%.1f '%d' " [expr {$centre_x + 0.75 * $radius + 4}] \
    [expr {$centre_y - 0.75 * $radius - 4}] $index]
}

# legend under the die, three entries a row
set labels_of {LOGIC_LABEL {new logic cells} FLOP_LABEL {new scan flops} WIRE_LABEL {rerouted wires}
  RING_LABEL {cluster of new cells}}
dict for {variable default} $labels_of {
  set legend_label($variable) [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}
set entries [list \
  box $logic_colour $legend_label(LOGIC_LABEL) box $flop_colour $legend_label(FLOP_LABEL) line $wire_colour $legend_label(WIRE_LABEL) \
  box #dadada {other standard cells} macro #a8a8a8 {SRAM macros} ring #000000 $legend_label(RING_LABEL)]
set legend {}
set column_width [expr {($width + $margin) / 3}]
set line_height 34
set index 0
foreach {kind colour label} $entries {
  set x [expr {$margin + ($index % 3) * $column_width}]
  set y [expr {2 * $margin + $height + ($index / 3) * $line_height}]
  switch $kind {
    box { append legend "fill $colour stroke none rectangle $x,$y [expr {$x + 22}],[expr {$y + 22}] " }
    macro { append legend "fill #f4f4f4 stroke $colour stroke-width 2 rectangle $x,$y [expr {$x + 22}],[expr {$y + 22}] " }
    line { append legend "fill none stroke $colour stroke-width 4 line $x,[expr {$y + 11}] [expr {$x + 22}],[expr {$y + 11}] " }
    ring { append legend "fill none stroke $colour stroke-width 3 circle [expr {$x + 11}],[expr {$y + 11}] [expr {$x + 21}],[expr {$y + 11}] " }
  }
  append legend "fill #202020 stroke none text [expr {$x + 32}],[expr {$y + 20}] '$label' "
  incr index
}
set legend_height [expr {$margin + (($index + 2) / 3) * $line_height}]

exec convert $large -filter Box -resize ${width}x${height}! -fill white -colorize 30% \
  -bordercolor white -border $margin -background white -gravity south -splice 0x$legend_height +gravity \
  -draw $macros -fill none -stroke $wire_colour -strokewidth 2 -draw [join $segments " "] \
  -draw $marks -draw $rings -font DejaVu-Sans-Bold -pointsize 26 -draw $labels \
  -font DejaVu-Sans -pointsize 24 -draw $legend \
  -set comment "generated by scripts/picture_eco.tcl" -define png:exclude-chunks=date,time \
  $::env(IMAGES)/$name.png

# clusters and totals for the caption and the run record
set report [open $::env(IMAGES)/$name.rpt w]
puts $report [format "%-8s %8s %8s %10s %6s %6s" cluster x_um y_um across_um logic flops]
set index 0
foreach cluster $clusters {
  incr index
  lassign [ring $cluster] x y radius
  set flops [llength [lmap inst [lindex $cluster 0] { if {$inst in $new_flops} { set inst } else continue }]]
  puts $report [format "%-8d %8.1f %8.1f %10.1f %6d %6d" $index $x $y [expr {2 * $radius}] \
    [expr {[llength [lindex $cluster 0]] - $flops}] $flops]
}
puts $report ""
puts $report [format "%-24s %10d" "new logic cells" [llength $new_logic]]
puts $report [format "%-24s %10d" "new scan flops" [llength $new_flops]]
puts $report [format "%-24s %10d" "moved or resized later" $moved]
puts $report [format "%-24s %10d" "rerouted nets" [llength $rerouted]]
puts $report [format "%-24s %10.1f" "rerouted wire, um" $wire_length]
puts $report ""
puts $report "cells by cluster"
set index 0
foreach cluster $clusters {
  incr index
  foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [lindex $cluster 0]] {
    puts $report [format "%-8d %s" $index [$inst getName]]
  }
}
close $report
puts "picture_eco: wrote $::env(IMAGES)/$name.png"
