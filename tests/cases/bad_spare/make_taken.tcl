source [file dirname [info script]]/../../../flow/slices.tcl
foreach part {common spare} {
  source $::env(SETTINGS)/$part.tcl
}
source $::env(ECO_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set bad $::env(BAD)

proc pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "make_taken: no pin $inst_name/$pin_name"
  }
  return [$inst findITerm $pin_name]
}
proc write_case {name} {
  write_def $::bad/$name.def
  puts "make_taken: wrote $::bad/$name.def"
}
proc signal_pins {inst io_type} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
      lappend pins $iterm
    }
  }
  return $pins
}

# taken spares by island
set pattern "^${spare_prefix}(i\\d+)_(\\w+)$"
set by_island {}
foreach name $eco_spares_taken {
  if {![regexp $pattern $name -> number suffix] || [$block findInst $name] eq "NULL"} {
    error "make_taken: $name is not a spare of $::env(DEF)"
  }
  dict lappend by_island $spare_prefix$number $name
}

# registers, for the nets that a taken spare joins
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $pattern [$inst getName]] && [$master isSequential] && [$master findMTerm SI] ne "NULL"} {
    lappend registers $inst
  }
}

# Each taken spare is wired as a metal change would wire it. The flops take
# the clock, scan input and scan enable of the register nearest their
# island. Every output drives a new net to an input of a taken spare, in
# turn, and the inputs left over take the register's data net.
set first_island {}
set first_flop {}
set first_gate {}
dict for {island members} $by_island {
  set tie_net [$block findNet ${island}_low]
  lassign [[$block findInst [lindex $members 0]] getLocation] cx cy
  set nearest {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set register [lindex $nearest 1]
  foreach pin_name {D CLK SI SE} {
    set net($pin_name) [[$register findITerm $pin_name] getNet]
    if {$net($pin_name) eq "NULL"} {
      error "make_taken: [$register getName] has an open $pin_name"
    }
  }
  set pool {}
  set outputs {}
  foreach name $members {
    set inst [$block findInst $name]
    foreach iterm [signal_pins $inst INPUT] {
      $iterm disconnect
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name in {CLK SI SE}} {
        $iterm connect $net($pin_name)
      } else {
        lappend pool $iterm
      }
    }
    lappend outputs {*}[signal_pins $inst OUTPUT]
    if {$first_flop eq "" && [$inst findITerm CLK] ne "NULL"} {
      set first_flop $name
    }
    if {$first_gate eq "" && [$inst findITerm CLK] eq "NULL"} {
      set first_gate $name
    }
  }
  if {![llength $pool]} {
    error "make_taken: the taken spares of $island have no data input"
  }
  set index 0
  foreach iterm $outputs {
    set output_net [odb::dbNet_create $block "eco_test_[[$iterm getInst] getName]"]
    $iterm connect $output_net
    [lindex $pool [expr {$index % [llength $pool]}]] connect $output_net
    incr index
  }
  foreach iterm [lrange $pool $index end] {
    $iterm connect $net(D)
  }
  if {$first_island eq ""} {
    set first_island $island
    set data_net $net(D)
  }
}
if {$first_flop eq "" || $first_gate eq ""} {
  error "make_taken: the list takes no flop or no gate"
}
write_case taken

# a taken spare whose input stays on the tie net
set iterm [lindex [signal_pins [$block findInst $first_gate] INPUT] 0]
set moved [$iterm getNet]
$iterm disconnect
$iterm connect [$block findNet ${first_island}_low]
write_case taken_tied
$iterm disconnect
$iterm connect $moved

# a taken spare with an open output
set iterm [lindex [signal_pins [$block findInst $first_gate] OUTPUT] 0]
set moved [$iterm getNet]
$iterm disconnect
write_case taken_open_output
$iterm connect $moved

# a taken flop clocked from a data net, then left on the tie net
set iterm [pin $first_flop CLK]
set moved [$iterm getNet]
$iterm disconnect
$iterm connect $data_net
write_case taken_clock_data
$iterm disconnect
$iterm connect [$block findNet ${first_island}_low]
write_case taken_clock_tied
$iterm disconnect
$iterm connect $moved

# an untaken spare of a taken island on the data net, its output driving it
set untaken ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ${first_island}_* $name] && ![string match *_tie $name] && $name ni $eco_spares_taken
      && [$inst findITerm CLK] eq "NULL"} {
    set untaken $inst
    break
  }
}
if {$untaken eq ""} {
  error "make_taken: every gate of $first_island is taken"
}
set input [lindex [signal_pins $untaken INPUT] 0]
set output [lindex [signal_pins $untaken OUTPUT] 0]
set tie_net [$input getNet]
$input disconnect
$input connect $data_net
$output connect [$block findNet eco_test_$first_gate]
write_case untaken_connected
$output disconnect
$input disconnect
$input connect $tie_net

# a taken spare removed
odb::dbInst_destroy [$block findInst $first_gate]
write_case taken_missing
puts "make_taken: faults on $first_island ($first_gate, $first_flop, [$untaken getName])"
