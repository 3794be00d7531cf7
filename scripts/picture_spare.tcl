source [file dirname [info script]]/../flow/slices.tcl
foreach part {common floorplan spare} {
  source $::env(SETTINGS)/$part.tcl
}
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

# islands of the spare stage's listing, with their cells from the layout
set pattern "^[string map {. \\.} $spare_prefix](i\\d+)_\\w+$"
set cells {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName] -> number]} {
    dict lappend cells $spare_prefix$number $inst
  }
}
if {![file exists $::env(ISLANDS)]} {
  error "picture_spare: no listing $::env(ISLANDS)"
}
set file [open $::env(ISLANDS)]
set lines [split [string trim [read $file]] \n]
close $file
set islands {}
foreach line $lines {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+(\d+)$} $line -> island x y across high count]} {
    error "picture_spare: cannot read the line '$line' of $::env(ISLANDS)"
  }
  if {![dict exists $cells $island] || [llength [dict get $cells $island]] != $count} {
    error "picture_spare: $island has $count cells in $::env(ISLANDS), [expr {[dict exists $cells $island] ? [llength [dict get $cells $island]] : 0}] in $::env(DEF)"
  }
  dict set islands $island [list $x $y]
}
if {![dict size $islands] || [dict size $islands] != [dict size $cells]} {
  error "picture_spare: [dict size $islands] islands listed, [dict size $cells] in $::env(DEF)"
}

# flops and the rest, tie cells included
set flops {}
set logic {}
dict for {island members} $cells {
  foreach inst $members {
    if {[[$inst getMaster] isSequential]} {
      lappend flops $inst
    } else {
      lappend logic $inst
    }
  }
}

# keep-outs as the spare stage takes them: slice group boxes by stage,
# grown by the slot margin, and the macro halos
set keepouts {}
set margin_dbu [expr {round($spare_slot_margin * $dbu)}]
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
  if {![dict size $boxes]} {
    error "picture_spare: no register of the slice group $group"
  }
  dict for {key box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $margin_dbu}] [expr {$y0 - $margin_dbu}] [expr {$x1 + $margin_dbu}] \
      [expr {$y1 + $margin_dbu}]]
  }
}
set slice_keepouts [llength $keepouts]
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
}

set logic_colour #e00000
set flop_colour #0030ff
set keepout_colour #d07000
foreach inst $logic {
  gui::highlight_inst [$inst getName] 4
}
foreach inst $flops {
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

# A row takes three pixels of the large image, as for the floorplan
# picture, and the picture is that image averaged down to half. The copy
# under doc/images is half the picture again, so marks and text are drawn at
# twice their size in the copy.
set resolution [expr {$row_height / 3}]
set large_width [expr {4 * int(ceil($die_width / $resolution / 4))}]
set large_height [expr {4 * int(ceil($die_height / $resolution / 4))}]
set large $::env(IMAGES)/spare_large.png
set area_top [expr {$die_bottom + $large_height * $resolution}]
save_image -area [list $die_left [expr {$die_bottom - $resolution / 4}] \
  [expr {$die_left + $large_width * $resolution}] $area_top] -width $large_width $large
set width [expr {$large_width / 2}]
set height [expr {$large_height / 2}]
set scale [expr {0.5 / $resolution}]
set margin 50

proc to_image {x y} {
  global margin scale die_left area_top dbu
  return [list [expr {$margin + (double($x) / $dbu - $die_left) * $scale}] \
    [expr {$margin + ($area_top - double($y) / $dbu) * $scale}]]
}
proc rectangle {box {least 0}} {
  lassign $box x0 y0 x1 y1
  lassign [to_image $x0 $y1] left top
  lassign [to_image $x1 $y0] right bottom
  set middle_x [expr {($left + $right) / 2}]
  set middle_y [expr {($top + $bottom) / 2}]
  set half_x [expr {max(($right - $left) / 2, $least)}]
  set half_y [expr {max(($bottom - $top) / 2, $least)}]
  return [format "rectangle %.1f,%.1f %.1f,%.1f " [expr {$middle_x - $half_x}] [expr {$middle_y - $half_y}] \
    [expr {$middle_x + $half_x}] [expr {$middle_y + $half_y}]]
}

# The macros' own outlines fade with the cells, so they are drawn again.
set macro_draw "fill #f4f4f4 stroke #a8a8a8 stroke-width 2 "
foreach box $macros {
  append macro_draw [rectangle $box]
}
set keepout_draw "fill none stroke $keepout_colour stroke-width 2 stroke-dasharray 8 5 "
foreach box $keepouts {
  append keepout_draw [rectangle $box]
}

# Spare cells are drawn at least three pixels wide in the copy, and each
# island is framed, at least 14 pixels across in the copy.
set marks {}
foreach {members colour} [list $logic $logic_colour $flops $flop_colour] {
  append marks "fill $colour stroke none "
  foreach inst $members {
    set box [$inst getBBox]
    append marks [rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 3]
  }
}
set frames "fill none stroke #000000 stroke-width 3 "
set pad [expr {round(0.5 * $dbu)}]
dict for {island members} $cells {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] - $pad)}]
    set y0 [expr {min($y0, [$box yMin] - $pad)}]
    set x1 [expr {max($x1, [$box xMax] + $pad)}]
    set y1 [expr {max($y1, [$box yMax] + $pad)}]
  }
  append frames [rectangle [list $x0 $y0 $x1 $y1] 14]
}

# legend under the die, three entries a row
set entries [list \
  box $logic_colour {spare logic and tie cells} box $flop_colour {spare scan flops} frame #000000 {spare island} \
  box #dadada {other standard cells} macro #a8a8a8 {SRAM macros} keepout $keepout_colour {keep-out}]
set legend {}
set column_width [expr {($width + $margin) / 3}]
set line_height 34
set index 0
foreach {kind colour label} $entries {
  set x [expr {$margin + ($index % 3) * $column_width}]
  set y [expr {2 * $margin + $height + ($index / 3) * $line_height}]
  set x1 [expr {$x + 22}]
  set y1 [expr {$y + 22}]
  switch $kind {
    box { append legend "fill $colour stroke none rectangle $x,$y $x1,$y1 " }
    frame { append legend "fill none stroke $colour stroke-width 3 rectangle [expr {$x + 1}],[expr {$y + 1}] [expr {$x1 - 1}],[expr {$y1 - 1}] " }
    macro { append legend "fill #f4f4f4 stroke $colour stroke-width 2 rectangle $x,$y $x1,$y1 " }
    keepout { append legend "fill none stroke $colour stroke-width 2 stroke-dasharray 8 5 rectangle $x,$y $x1,$y1 stroke-dasharray none " }
  }
  append legend "fill #202020 stroke none text [expr {$x + 32}],[expr {$y + 20}] '$label' "
  incr index
}
set legend_height [expr {$margin + (($index + 2) / 3) * $line_height}]

set name $::env(IMAGES)/spare
exec convert $large -filter Box -resize ${width}x${height}! -fill white -colorize 30% \
  -bordercolor white -border $margin -background white -gravity south -splice 0x$legend_height +gravity \
  -draw $macro_draw -draw $keepout_draw -draw $marks -draw $frames \
  -font DejaVu-Sans -pointsize 24 -draw $legend \
  -set comment "generated by scripts/picture_spare.tcl" -define png:exclude-chunks=date,time \
  $name.png

# islands and totals for the caption and the run record
set report [open $name.rpt w]
puts $report "generated by scripts/picture_spare.tcl from $::env(DEF) and $::env(ISLANDS)"
puts $report ""
puts $report [format "%-10s %8s %8s %6s %6s" island x_um y_um logic flops]
foreach island [lsort -dictionary [dict keys $islands]] {
  lassign [dict get $islands $island] x y
  set members [dict get $cells $island]
  set island_flops [llength [lmap inst $members { if {[[$inst getMaster] isSequential]} { set inst } else continue }]]
  puts $report [format "%-10s %8.3f %8.3f %6d %6d" $island $x $y [expr {[llength $members] - $island_flops}] $island_flops]
}
puts $report ""
puts $report [format "%-28s %6d" islands [dict size $islands]]
puts $report [format "%-28s %6d" "spare logic and tie cells" [llength $logic]]
puts $report [format "%-28s %6d" "spare scan flops" [llength $flops]]
puts $report [format "%-28s %6d" "slice keep-outs" $slice_keepouts]
puts $report [format "%-28s %6d" "macro keep-outs" [llength $macros]]
close $report
puts "picture_spare: wrote $name.png"
