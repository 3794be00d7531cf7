source [file dirname [info script]]/../../../flow/slices.tcl
foreach part {common spare} {
  source $::env(SETTINGS)/$part.tcl
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set bad $::env(BAD)

# islands and their centres
set pattern "^${spare_prefix}(i\\d+)_\\w+$"
set islands {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $pattern [$inst getName] -> number]} {
    dict lappend islands $spare_prefix$number $inst
  } elseif {[$master isSequential] && [$master findMTerm D] ne "NULL"} {
    lappend registers $inst
  }
}
set names [lsort -dictionary [dict keys $islands]]
if {[llength $names] < 3} {
  error "make_bad: [llength $names] islands in $::env(DEF)"
}
set centres {}
foreach island $names {
  set x0 Inf
  set y0 Inf
  set x1 -Inf
  set y1 -Inf
  foreach inst [dict get $islands $island] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  dict set centres $island [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# the island in the middle of the list takes each fault but the removal,
# and the register nearest to it gives the functional and clock nets
set island [lindex $names [expr {[llength $names] / 2}]]
set neighbour [lindex $names [expr {[llength $names] / 2 + 1}]]
lassign [dict get $centres $island] cx cy
set nearest ""
foreach inst $registers {
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $cx) + abs($y - $cy)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance $inst]
  }
}
set register [lindex $nearest 1]
set data_net [[$register findITerm D] getNet]
set clock_net [[$register findITerm CLK] getNet]
if {$data_net eq "NULL" || $clock_net eq "NULL"} {
  error "make_bad: [$register getName] has an open D or CLK"
}
set tie_net [$block findNet ${island}_low]
proc pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "make_bad: no pin $inst_name/$pin_name"
  }
  return [$inst findITerm $pin_name]
}
proc write_case {name} {
  write_def $::bad/$name.def
  puts "make_bad: wrote $::bad/$name.def"
}

# wrong mix: a NAND2 of the smallest drive
set inst [$block findInst ${island}_nand1]
set planned [$inst getMaster]
$inst swapMaster [[ord::get_db] findMaster NAND2xp5_ASAP7_75t_R]
write_case wrong_mix
$inst swapMaster $planned

# floating input
set iterm [pin ${island}_nand0 B]
$iterm disconnect
write_case floating_input
$iterm connect $tie_net

# output on a functional net
set iterm [pin ${island}_inv0 Y]
$iterm connect $data_net
write_case output_connected
$iterm disconnect

# flop clock on a clock net
set iterm [pin ${island}_dff0 CLK]
$iterm disconnect
$iterm connect $clock_net
write_case clock_pin
$iterm disconnect
$iterm connect $tie_net

# an input on the tie net of the next island
set iterm [pin ${island}_xor0 A]
$iterm disconnect
$iterm connect [$block findNet ${neighbour}_low]
write_case foreign_tie
$iterm disconnect
$iterm connect $tie_net

# a cell on the first register of the alignment block
set slotted [lindex [slice_members *align_q*] 0]
set inst [$block findInst ${island}_buf0]
set location [$inst getLocation]
set orient [$inst getOrient]
$inst setOrient [$slotted getOrient]
$inst setLocation {*}[$slotted getLocation]
write_case keepout
$inst setOrient $orient
$inst setLocation {*}$location

# unplaced cell
$inst setPlacementStatus UNPLACED
write_case unplaced
$inst setPlacementStatus PLACED

# The island removed is the one that alone reaches the most registers, so
# that its removal also leaves registers out of reach.
set reach [expr {$spare_reach * $dbu}]
set sole {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set within {}
  dict for {name centre} $centres {
    lassign $centre cx cy
    if {abs($x - $cx) + abs($y - $cy) <= $reach} {
      lappend within $name
    }
  }
  if {[llength $within] == 1} {
    dict incr sole [lindex $within 0]
  }
}
if {![dict size $sole]} {
  error "make_bad: every register is within reach of two islands"
}
set removed [lindex [lsort -stride 2 -index 1 -integer -decreasing $sole] 0]
foreach inst [dict get $islands $removed] {
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy [$block findNet ${removed}_low]
write_case island_removed
puts "make_bad: faults on $island, $removed removed ([dict get $sole $removed] registers had no other island)"
