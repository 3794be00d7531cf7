foreach part {common cts} {
  source $::env(SETTINGS)/$part.tcl
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {![file exists $::env(DEF)]} {
  error "picture_lp: no layout $::env(DEF)"
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Walks a clock net down through the tree buffers. Registers, clock gates
# and macro clock pins end a branch, and any other cell on the way is an
# error, so that no register is counted under the wrong gate.
proc clock_sinks {net} {
  set sinks [dict create registers {} gates {} macros {} buffers 0]
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict lappend sinks macros $iterm
      } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
        dict lappend sinks gates $inst
      } elseif {[$master isSequential] && $pin eq "CLK"} {
        dict lappend sinks registers $inst
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set outputs [lmap output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          $output getNet
        }]
        if {[llength $outputs] != 1} {
          error "picture_lp: clock buffer [$inst getName] drives [llength $outputs] nets"
        }
        dict incr sinks buffers
        lappend nets {*}$outputs
      } else {
        error "picture_lp: clock net [$net getName] reaches pin $pin of [$inst getName] ([$master getName])"
      }
    }
  }
  return $sinks
}

# trees from the clock ports, then below each gate as it is found
set ungated {}
set pending {}
set parent {}
foreach port {clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "picture_lp: no clock port $port in $::env(DEF)"
  }
  set sinks [clock_sinks [$bterm getNet]]
  lappend ungated {*}[dict get $sinks registers]
  if {[llength [dict get $sinks macros]]} {
    error "picture_lp: $port reaches an SRAM clock pin without a gate"
  }
  foreach gate [dict get $sinks gates] {
    lappend pending $gate
    dict set parent [$gate getName] $port
  }
}
set gates {}
while {[llength $pending]} {
  set pending [lassign $pending gate]
  set name [$gate getName]
  set output [$gate findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    error "picture_lp: clock gate $name drives nothing"
  }
  set sinks [clock_sinks [$output getNet]]
  foreach inner [dict get $sinks gates] {
    lappend pending $inner
    dict set parent [$inner getName] $name
  }
  if {![llength [dict get $sinks registers]] && ![llength [dict get $sinks macros]] && ![llength [dict get $sinks gates]]} {
    error "picture_lp: clock gate $name clocks no register, gate or SRAM"
  }
  dict set gates $name [dict create inst $gate registers [dict get $sinks registers] \
    macros [dict get $sinks macros] buffers [dict get $sinks buffers] parent [dict get $parent $name]]
}

# every other clock gate and register must have been reached, but for the
# spare flops, whose clock pins are tied
set reached {}
foreach inst $ungated {
  dict incr reached [$inst getName]
}
dict for {name gate} $gates {
  foreach inst [dict get $gate registers] {
    dict incr reached [$inst getName]
  }
}
set tied 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  if {[string match ICG* [$master getName]]} {
    if {![dict exists $gates $name]} {
      error "picture_lp: clock gate $name is on no clock tree"
    }
    continue
  }
  incr registers
  if {[dict exists $reached $name]} {
    if {[dict get $reached $name] != 1} {
      error "picture_lp: register $name is reached [dict get $reached $name] times"
    }
    continue
  }
  set clock [$inst findITerm CLK]
  set driver ""
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
  }
  if {![string match TIE* $driver]} {
    error "picture_lp: register $name is on no clock tree"
  }
  incr tied
}
incr registers -$tied
if {![dict size $gates]} {
  error "picture_lp: no clock gate in $::env(DEF)"
}

# SRAM gates first, then the register-group gates with the palette
# cycled in name order
set palette {
  #e6194b #3cb44b #4363d8 #f58231 #911eb4 #42d4f4 #f032e6 #9acd32
  #469990 #9a6324 #800000 #808000 #000075 #e6b800 #ff7fbf #00a087
}
set sram_colour #000000
set ungated_colour #a0a0a0
set sram_gates {}
set group_gates {}
foreach name [lsort -dictionary [dict keys $gates]] {
  set macros [dict get $gates $name macros]
  if {[llength $macros]} {
    if {[llength $macros] != 1 || [[lindex $macros 0] getMTerm] eq "NULL" ||
        [[[lindex $macros 0] getMTerm] getName] ne $sram_clock_pin} {
      error "picture_lp: SRAM gate $name must drive exactly one SRAM $sram_clock_pin pin"
    }
    lappend sram_gates $name
    dict set gates $name colour $sram_colour
  } else {
    dict set gates $name colour [lindex $palette [expr {[llength $group_gates] % [llength $palette]}]]
    lappend group_gates $name
  }
}
set order [concat $sram_gates $group_gates]

# cells and macros only, faded under the marks
gui::set_display_controls "Misc/Background" color white
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false

# A row takes four pixels of the large image, and the picture is that image
# averaged down to half, so that the die is about 1,570 pixels wide.
set resolution [expr {$row_height / 4}]
set large_width [expr {4 * int(ceil($die_width / $resolution / 4))}]
set large_height [expr {4 * int(ceil($die_height / $resolution / 4))}]
set large $::env(WORK)/lp_gates_large.png
set area_top [expr {$die_bottom + $large_height * $resolution}]
save_image -area [list $die_left [expr {$die_bottom - $resolution / 4}] \
  [expr {$die_left + $large_width * $resolution}] $area_top] -width $large_width $large
set width [expr {$large_width / 2}]
set height [expr {$large_height / 2}]
set scale [expr {0.5 / $resolution}]
set margin 25

proc to_image {x y} {
  global margin scale die_left area_top dbu
  return [list [expr {$margin + (double($x) / $dbu - $die_left) * $scale}] \
    [expr {$margin + ($area_top - double($y) / $dbu) * $scale}]]
}
proc box_draw {box} {
  lassign [to_image [$box xMin] [$box yMax]] left top
  lassign [to_image [$box xMax] [$box yMin]] right bottom
  return [format "rectangle %.1f,%.1f %.1f,%.1f " $left $top $right $bottom]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [to_image [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# die and SRAM outlines
set outline_draw "fill none stroke #404040 stroke-width 2 [box_draw $die] "
append outline_draw "fill #f4f4f4 stroke #808080 stroke-width 2 "
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    append outline_draw [box_draw [$inst getBBox]]
  }
}

# Registers are drawn at their cell outlines. The primitives go to convert
# in pieces, because one argument may not exceed 128 kB and the security
# policy refuses to read them from a file.
set pieces {}
set draw "fill $ungated_colour stroke none "
foreach inst $ungated {
  append draw [box_draw [$inst getBBox]]
}
lappend pieces $draw
foreach name $group_gates {
  set draw "fill [dict get $gates $name colour] stroke none "
  foreach inst [dict get $gates $name registers] {
    append draw [box_draw [$inst getBBox]]
    if {[string length $draw] > 60000} {
      lappend pieces $draw
      set draw "fill [dict get $gates $name colour] stroke none "
    }
  }
  lappend pieces $draw
}
set register_args {}
foreach draw $pieces {
  lappend register_args -draw $draw
}

# SRAM gates as squares tied to their SRAMs' clock pins, group gates as
# diamonds numbered as in the legend
set gate_draw ""
foreach name $sram_gates {
  lassign [centre [dict get $gates $name inst]] x y
  set pin [[lindex [dict get $gates $name macros] 0] getBBox]
  lassign [to_image [expr {([$pin xMin] + [$pin xMax]) / 2.0}] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]] pin_x pin_y
  append gate_draw "fill none stroke #000000 stroke-width 2 " [format "line %.1f,%.1f %.1f,%.1f " $x $y $pin_x $pin_y]
  append gate_draw "fill #000000 stroke none " [format "circle %.1f,%.1f %.1f,%.1f " $pin_x $pin_y [expr {$pin_x + 3}] $pin_y]
  append gate_draw "fill #ffffff stroke #000000 stroke-width 2 " \
    [format "rectangle %.1f,%.1f %.1f,%.1f " [expr {$x - 6}] [expr {$y - 6}] [expr {$x + 6}] [expr {$y + 6}]]
}
set taken {}
foreach name $order {
  lassign [centre [dict get $gates $name inst]] x y
  lappend taken [list [expr {$x - 8}] [expr {$y - 8}] [expr {$x + 8}] [expr {$y + 8}]]
}
foreach name $group_gates {
  lassign [centre [dict get $gates $name inst]] x y
  append gate_draw "fill [dict get $gates $name colour] stroke #000000 stroke-width 1.5 " \
    [format "polygon %.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f " $x [expr {$y - 8}] [expr {$x + 8}] $y $x [expr {$y + 8}] \
    [expr {$x - 8}] $y]
}

# Each number takes the first free place on rings around its diamond,
# because the gates of the resampler's FIFO entries stand within a few um
# of each other. A number set off its diamond gets a leader line.
set leader_draw "fill none stroke #000000 stroke-width 1 "
set label_draw "font DejaVu-Sans-Bold font-size 12 stroke #ffffff stroke-width 3 "
set label_fill "font DejaVu-Sans-Bold font-size 12 fill #000000 stroke none "
set number 0
foreach name $group_gates {
  incr number
  lassign [centre [dict get $gates $name inst]] x y
  set half_width [expr {4 * [string length $number] + 1}]
  set place {}
  foreach distance {16 28 40 52 64 76} {
    foreach angle {-45 0 -90 -135 180 45 90 135} {
      set centre_x [expr {$x + $distance * cos($angle * acos(-1) / 180)}]
      set centre_y [expr {$y + $distance * sin($angle * acos(-1) / 180)}]
      set box [list [expr {$centre_x - $half_width}] [expr {$centre_y - 7}] [expr {$centre_x + $half_width}] \
        [expr {$centre_y + 7}]]
      set free 1
      foreach other $taken {
        if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
            [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
          set free 0
          break
        }
      }
      if {$free} {
        set place [list $distance $box]
        break
      }
    }
    if {[llength $place]} break
  }
  if {![llength $place]} {
    set place [list 16 [list [expr {$x + 8}] [expr {$y - 19}] [expr {$x + 8 + 2 * $half_width}] [expr {$y - 5}]]]
  }
  lassign $place distance box
  lappend taken $box
  lassign $box left top right bottom
  if {$distance > 16} {
    set end_x [expr {min(max($x, $left), $right)}]
    set end_y [expr {min(max($y, $top), $bottom)}]
    append leader_draw [format "line %.1f,%.1f %.1f,%.1f " $x $y $end_x $end_y]
  }
  set text [format "text %.1f,%.1f '%d' " [expr {$left + 1}] [expr {$bottom - 2}] $number]
  append label_draw $text
  append label_fill $text
}

# legend under the die: the symbols, then each group gate by number
set legend_entries [list \
  register $ungated_colour {ungated register} diamond #ffffff {register-group clock gate, registers in its colour} \
  square #000000 {SRAM clock gate and its SRAM clock pin} macro #808080 {SRAM}]
set legend "font DejaVu-Sans font-size 14 "
set column_width [expr {($width + $margin) / 4}]
set y [expr {2 * $margin + $height}]
set index 0
foreach {kind colour label} $legend_entries {
  set x [expr {$margin + $index * $column_width}]
  switch $kind {
    register { append legend "fill $colour stroke none rectangle $x,[expr {$y + 4}] [expr {$x + 20}],[expr {$y + 12}] " }
    diamond { append legend "fill $colour stroke #000000 stroke-width 1.5 polygon [expr {$x + 10}],$y [expr {$x + 18}],[expr {$y + 8}] [expr {$x + 10}],[expr {$y + 16}] [expr {$x + 2}],[expr {$y + 8}] " }
    square { append legend "fill #ffffff stroke $colour stroke-width 2 rectangle [expr {$x + 4}],[expr {$y + 2}] [expr {$x + 16}],[expr {$y + 14}] " }
    macro { append legend "fill #f4f4f4 stroke $colour stroke-width 2 rectangle [expr {$x + 1}],[expr {$y + 1}] [expr {$x + 19}],[expr {$y + 15}] " }
  }
  append legend "fill #202020 stroke none text [expr {$x + 28}],[expr {$y + 14}] '$label' "
  incr index
}
set line_height 20
set top [expr {$y + 2 * $line_height}]
set rows [expr {([llength $group_gates] + 3) / 4}]
set number 0
foreach name $group_gates {
  set x [expr {$margin + ($number / $rows) * $column_width}]
  set y [expr {$top + ($number % $rows) * $line_height}]
  incr number
  set label [string map {\\ {}} [regsub {\.u_icg$} $name {}]]
  set count [llength [dict get $gates $name registers]]
  append legend "fill [dict get $gates $name colour] stroke none rectangle $x,[expr {$y + 2}] [expr {$x + 14}],[expr {$y + 14}] "
  append legend "fill #202020 text [expr {$x + 20}],[expr {$y + 13}] '$number $label ($count)' "
}
set legend_height [expr {$margin + (2 + $rows) * $line_height + $margin / 2}]

# The picture is cut to 256 colours without dithering, which leaves the
# marks flat and takes the file from about 1 MB to under 300 kB.
set output $::env(NAME)
exec convert $large -filter Box -resize ${width}x${height}! -fill white -colorize 70% \
  -bordercolor white -border $margin -background white -gravity south -splice 0x$legend_height +gravity \
  -draw $outline_draw {*}$register_args -draw $leader_draw -draw $gate_draw -draw $label_draw -draw $label_fill \
  -font DejaVu-Sans -pointsize 12 -draw $legend +dither -colors 256 \
  -set comment "generated by scripts/picture_lp.tcl" -define png:exclude-chunks=date,time \
  $output.png

# legend as text, boxes of the registers in um
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}
set legend_file [open $output.txt w]
puts $legend_file "generated by scripts/picture_lp.tcl from $::env(DEF)"
puts $legend_file ""
puts $legend_file [format "%-6s %-48s %-8s %-22s %9s %7s %9s %9s %9s %9s  %-8s %s" \
  number gate colour cell registers buffers x0_um y0_um x1_um y1_um below sram]
foreach name $order {
  set gate [dict get $gates $name]
  set members [dict get $gate registers]
  set label [expr {[lsearch -exact $group_gates $name] + 1}]
  if {!$label} {
    set label -
  }
  set bounds {- - - -}
  set sram -
  if {[llength $members]} {
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    foreach inst $members {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set bounds [list [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  foreach iterm [dict get $gate macros] {
    set sram [[$iterm getInst] getName]
  }
  puts $legend_file [format "%-6s %-48s %-8s %-22s %9d %7d %9s %9s %9s %9s  %-8s %s" $label $name \
    [dict get $gate colour] [[[dict get $gate inst] getMaster] getName] [llength $members] [dict get $gate buffers] \
    {*}$bounds [dict get $gate parent] $sram]
}
puts $legend_file ""
set gated [expr {$registers - [llength $ungated]}]
puts $legend_file [format "%-40s %6d" "clock gates" [dict size $gates]]
puts $legend_file [format "%-40s %6d" "  on SRAM clock pins" [llength $sram_gates]]
puts $legend_file [format "%-40s %6d" "  on register groups" [llength $group_gates]]
puts $legend_file [format "%-40s %6d" "registers" $registers]
puts $legend_file [format "%-40s %6d" "  gated" $gated]
puts $legend_file [format "%-40s %6d" "  ungated ($ungated_colour)" [llength $ungated]]
puts $legend_file [format "%-40s %6d" "spare flops, clock tied off" $tied]
close $legend_file
puts "picture_lp: wrote $output.png and $output.txt"
