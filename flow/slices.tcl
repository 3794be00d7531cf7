# Registers placed in slots, found by name. The patterns follow the RTL.
#   group     instances      lane index          kind       counts for the slice rule
set slice_groups {
  align       *align_q*      {}                  channel    1
  lane        *lane*         {lane\D*?(\d+)}     resampler  1
  pass_west   *west_q*       {}                  west_edge  0
  pass_east   *east_q*       {}                  east_edge  0
}

# alignment registers: window rows, sample columns and bits, most significant first
set align_dims {4 20 8}
set slot_pitch 1.512
set slot_row_step 2

foreach part {common floorplan place} {
  source [file dirname [info script]]/settings/$part.tcl
}

proc slice_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

proc slice_bits {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\\} $name {} name
  set numbers {}
  foreach {- number} [regexp -all -inline {\[(\d+)\]} $name] {
    lappend numbers $number
  }
  return $numbers
}

# register base name without lane and bit indices, one per pipeline stage
proc slice_stage_key {name lane_regexp} {
  regsub {\$.*$} $name {} name
  regsub -all {\\} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  if {$lane_regexp ne ""} {
    regexp -indices $lane_regexp $name -> span
    set name [string replace $name {*}$span "*"]
  }
  return $name
}

proc slice_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master findMTerm D] ne "NULL" && [string match $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  return [lsort -command {apply {{a b} {
    set x [slice_bits [$a getName]]
    set y [slice_bits [$b getName]]
    foreach i $x j $y {
      if {$i eq ""} { return -1 }
      if {$j eq ""} { return 1 }
      if {$i != $j} { return [expr {$i - $j}] }
    }
    string compare [$a getName] [$b getName]
  }}} $members]
}

# floorplan geometry as the database holds it
proc slice_geometry {} {
  global tile_master knot_master macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  dict set geometry core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set tile_boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master} {
      lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$master eq $knot_master} {
      dict set geometry knot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set xs [lsort -integer -unique [lmap box $tile_boxes { lindex $box 0 }]]
  set ys [lsort -integer -unique [lmap box $tile_boxes { lindex $box 1 }]]
  set halo [slice_um $macro_halo]
  set west_pair_right 0
  set east_pair_left 1e12
  set tile_right 0
  foreach box $tile_boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= [lindex $xs 1]} {
      set west_pair_right [expr {max($west_pair_right, $x1)}]
    } else {
      set east_pair_left [expr {min($east_pair_left, $x0)}]
    }
    set tile_right [expr {max($tile_right, $x1)}]
  }
  set lower_top [tcl::mathfunc::max {*}[lmap box $tile_boxes { if {[lindex $box 1] == [lindex $ys 0]} { lindex $box 3 } else { continue } }]]
  set upper_bottom [lindex $ys end]
  dict set geometry channel [list [expr {$west_pair_right + $halo}] [expr {int($east_pair_left - $halo)}]]
  dict set geometry centre_line [expr {($lower_top + $upper_bottom) / 2}]
  dict set geometry tile_right [expr {$tile_right + $halo}]
  dict set geometry tile_top [tcl::mathfunc::max {*}[lmap box $tile_boxes { lindex $box 3 }]]
  return $geometry
}

# rows by height, with their orientation
proc slice_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [$row getOrient]
  }
  return $rows
}

proc slice_snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / double($step)) * $step}]
}

# the stage of each register group in data-flow order, from the registers
# that feed it through logic
proc slice_stage_order {keys members_by_key} {
  set sources {}
  foreach key $keys {
    set found {}
    foreach inst [lrange [dict get $members_by_key $key] 0 3] {
      set todo [list [[$inst findITerm D] getNet]]
      set seen {}
      while {[llength $todo] && [dict size $seen] < 4000} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal]} continue
          set driver [$iterm getInst]
          if {[[$driver getMaster] isSequential]} {
            dict set found [$driver getName] 1
            continue
          }
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend todo [$input getNet]
            }
          }
        }
      }
    }
    dict set sources $key [dict keys $found]
  }
  set key_of {}
  foreach key $keys {
    foreach inst [dict get $members_by_key $key] {
      dict set key_of [$inst getName] $key
    }
  }
  set depth [dict create {*}[concat {*}[lmap key $keys { list $key 0 }]]]
  for {set round 0} {$round < [llength $keys]} {incr round} {
    foreach key $keys {
      foreach name [dict get $sources $key] {
        if {![dict exists $key_of $name]} continue
        set source [dict get $key_of $name]
        if {$source eq $key} continue
        if {[dict get $depth $source] + 1 > [dict get $depth $key]} {
          dict set depth $key [expr {[dict get $depth $source] + 1}]
        }
      }
    }
  }
  return [lsort -command {apply {{a b} {
    upvar depth depth
    set order [expr {[dict get $depth $a] - [dict get $depth $b]}]
    expr {$order ? $order : [string compare $a $b]}
  }}} $keys]
}

# free spans of the rows that touch the west or east core edge, between the
# edge cells and taps: {y {{x0 x1} ..}}
proc slice_edge_rows {west} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {($west && [$box xMin] == [$core xMin]) || (!$west && [$box xMax] == [$core xMax])} {
      dict set segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set blocked {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $segments [$box yMin]]} {
      dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set free {}
  dict for {y segment} $segments {
    lassign $segment low high
    set spans {}
    set cursor $low
    set cells [expr {[dict exists $blocked $y] ? [dict get $blocked $y] : {}}]
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x0 x1
      if {$x0 > $cursor} {
        lappend spans [list $cursor $x0]
      }
      set cursor [expr {max($cursor, $x1)}]
    }
    if {$high > $cursor} {
      lappend spans [list $cursor $high]
    }
    dict set free $y $spans
  }
  return $free
}

# takes width from the edge end of the free spans; returns x or ""
proc slice_take {spans_name width west} {
  upvar $spans_name spans
  set order [expr {$west ? $spans : [lreverse $spans]}]
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [lindex $order $i] x0 x1
    if {$x1 - $x0 < $width} continue
    if {$west} {
      set order [lreplace $order $i $i [list [expr {$x0 + $width}] $x1]]
      set spans $order
      return $x0
    }
    set order [lreplace $order $i $i [list $x0 [expr {$x1 - $width}]]]
    set spans [lreverse $order]
    return [expr {$x1 - $width}]
  }
  return ""
}

# slot of every register: {instance x y} in database units
proc slice_slots {} {
  global slice_groups align_dims slot_pitch slot_row_step site_width row_height macro_halo
  set block [ord::get_db_block]
  set geometry [slice_geometry]
  lassign [dict get $geometry core] core_left core_bottom core_right core_top
  set pitch [slice_um $slot_pitch]
  set row [slice_um $row_height]
  set site [slice_um $site_width]
  set slots {}
  foreach {group pattern lane_regexp kind rule} $slice_groups {
    set members [slice_members $pattern]
    if {![llength $members]} continue
    switch $kind {
      channel {
        lassign [dict get $geometry channel] left right
        set width [expr {[lindex $align_dims end] * $pitch}]
        set per_row [expr {max(1, ($right - $left) / $width)}]
        set words [expr {([llength $members] + [lindex $align_dims end] - 1) / [lindex $align_dims end]}]
        set slot_rows [expr {($words + $per_row - 1) / $per_row}]
        set x0 [expr {($left + $right - $per_row * $width) / 2}]
        set y0 [expr {[dict get $geometry centre_line] - $slot_rows * $slot_row_step * $row / 2}]
        lassign $align_dims window_rows columns bits
        foreach inst $members {
          set numbers [slice_bits [$inst getName]]
          set flat 0
          set scale 1
          foreach number [lreverse $numbers] dim [lreverse $align_dims] {
            if {$number eq ""} break
            if {$dim eq ""} { set dim 1 }
            set flat [expr {$flat + $number * $scale}]
            set scale [expr {$scale * $dim}]
          }
          set bit [expr {$flat % $bits}]
          set column [expr {($flat / $bits) % $columns}]
          set window_row [expr {$flat / ($bits * $columns)}]
          # the four window rows of one sample column lie side by side
          set word [expr {$column * $window_rows + $window_row}]
          set x [expr {$x0 + ($word % $per_row) * $width + $bit * $pitch}]
          set y [expr {$y0 + ($word / $per_row) * $slot_row_step * $row}]
          lappend slots [list $inst $x $y $group]
        }
      }
      resampler {
        set left [dict get $geometry tile_right]
        set top [expr {[lindex [dict get $geometry knot] 1] - [slice_um $macro_halo]}]
        # the packer and output FIFO keep the east fifth of the band
        set right [expr {$left + int(0.8 * ($core_right - $left))}]
        set by_key {}
        set lanes {}
        foreach inst $members {
          set key [slice_stage_key [$inst getName] $lane_regexp]
          regexp $lane_regexp [$inst getName] -> lane
          dict lappend by_key $key $inst
          dict set lanes $lane 1
        }
        set stages [slice_stage_order [dict keys $by_key] $by_key]
        set ::slice_stages($group) $stages
        set lane_count [dict size $lanes]
        set lane_height [expr {($top - $core_bottom) / $lane_count}]
        set rows_per_column [expr {max(1, $lane_height / ($slot_row_step * $row))}]
        set stage_width [expr {($right - $left) / [llength $stages]}]
        foreach key $stages {
          set stage [lsearch -exact $stages $key]
          # bits of a stage by rank in each lane, as a stage may be an array of words
          set rank {}
          foreach inst [dict get $by_key $key] {
            regexp $lane_regexp [$inst getName] -> lane
            set bit [expr {[dict exists $rank $lane] ? [dict get $rank $lane] : 0}]
            dict set rank $lane [expr {$bit + 1}]
            set x [expr {$left + $stage * $stage_width + ($bit / $rows_per_column) * $pitch}]
            set y [expr {$core_bottom + $lane * $lane_height + ($bit % $rows_per_column) * $slot_row_step * $row}]
            lappend slots [list $inst $x $y $group]
          }
        }
      }
      west_edge - east_edge {
        # each flop takes the row of its pin, or the nearest row with room
        # between the edge cells and taps
        set west [expr {$kind eq "west_edge"}]
        set port_prefix [expr {$west ? "pass_in" : "pass_out"}]
        set free [slice_edge_rows $west]
        set steps {0}
        for {set i 1} {$i <= 40} {incr i} {
          lappend steps $i -$i
        }
        foreach inst $members {
          set bit [lindex [slice_bits [$inst getName]] end]
          set pin [$block findBTerm "$port_prefix\[$bit\]"]
          if {$pin eq "NULL"} continue
          set pin_box [$pin getBBox]
          set target [expr {$core_bottom + (([$pin_box yMin] + [$pin_box yMax]) / 2 - $core_bottom) / $row * $row}]
          set width [[$inst getMaster] getWidth]
          foreach step $steps {
            set y [expr {$target + $step * $row}]
            if {![dict exists $free $y]} continue
            set spans [dict get $free $y]
            set taken [slice_take spans $width $west]
            if {$taken ne ""} {
              dict set free $y $spans
              lappend slots [list $inst $taken $y $group]
              break
            }
          }
        }
      }
    }
  }
  set snapped {}
  foreach slot $slots {
    lassign $slot inst x y group
    set x [slice_snap $x $site $core_left]
    set y [slice_snap $y $row $core_bottom]
    lappend snapped [list $inst $x $y $group]
  }
  return $snapped
}

proc slice_place {} {
  set rows [slice_rows]
  set count 0
  foreach slot [slice_slots] {
    lassign $slot inst x y group
    # the orientation first: turning an instance moves its box about the origin
    if {[dict exists $rows $y]} {
      $inst setOrient [dict get $rows $y]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "slices: $count registers placed in their slots"
}

# Slots stay fixed through legalization, so that other cells give way, but
# for those that a tap or another slot covers: these move to the nearest
# free site.
proc slice_release {} {
  set slots [slice_slots]
  set slotted {}
  foreach slot $slots {
    dict set slotted [[lindex $slot 0] getName] 1
  }
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $slotted [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set released 0
  foreach slot $slots {
    lassign $slot inst x y group
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set clear 1
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set clear 0
        }
      }
    }
    if {$clear} {
      dict lappend taken $y [list $x $right]
    } else {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  puts "slices: $released registers left to legalization"
}

proc slice_fix {} {
  set insts [lmap slot [slice_slots] { lindex $slot 0 }]
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
  return $insts
}

proc slice_report {file} {
  global slice_groups slice_tolerance
  set dbu [[ord::get_db_block] getDefUnits]
  set limit [expr {$slice_tolerance * $dbu}]
  set total {}
  set near {}
  set worst {}
  foreach slot [slice_slots] {
    lassign $slot inst x y group
    lassign [$inst getLocation] at_x at_y
    set distance [expr {hypot($at_x - $x, $at_y - $y)}]
    dict incr total $group
    dict incr near $group [expr {$distance <= $limit}]
    if {![dict exists $worst $group] || $distance > [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $distance [$inst getName]]
    }
  }
  set rule_total 0
  set rule_near 0
  set out [open $file w]
  puts $out [format "%-10s %8s %8s %8s  %s" group registers within share worst]
  foreach {group pattern lane_regexp kind rule} $slice_groups {
    if {![dict exists $total $group]} {
      puts $out [format "%-10s %8d %8d %8s  no register matches %s" $group 0 0 - $pattern]
      continue
    }
    set count [dict get $total $group]
    set inside [dict get $near $group]
    lassign [dict get $worst $group] distance name
    puts $out [format "%-10s %8d %8d %7.1f%%  %.2f um at %s" $group $count $inside \
      [expr {100.0 * $inside / $count}] [expr {$distance / $dbu}] $name]
    if {$rule} {
      incr rule_total $count
      incr rule_near $inside
    }
  }
  set share [expr {$rule_total ? 100.0 * $rule_near / $rule_total : 0.0}]
  puts $out [format "slice rule: %d of %d registers within %.1f um of their slots, %.1f%%" \
    $rule_near $rule_total $slice_tolerance $share]
  foreach group [lsort [array names ::slice_stages]] {
    puts $out "$group stages from west to east: [join $::slice_stages($group) {, }]"
  }
  close $out
  puts [format "slices: %.1f%% of %d registers within %.1f um" $share $rule_total $slice_tolerance]
  return $share
}

# report on any database, or on a DEF with the kit's LEFs
if {[info exists ::env(SLICE_DB)]} {
  if {[file extension $::env(SLICE_DB)] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_def $::env(SLICE_DB)
  } else {
    read_db $::env(SLICE_DB)
  }
  slice_report $::env(SLICE_REPORT)
}
