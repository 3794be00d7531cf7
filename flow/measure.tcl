# clock pins of the registers that ports reach or that drive ports, as the
# port-skew rule counts them
proc port_register_pins {} {
  set found {}
  set ends [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_path_delay] || ![$end is_check]} continue
    dict set found [get_full_name [[$end target_clk_path] pin]] input
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set found [get_full_name $pin] output
  }
  return $found
}

# {corner {register clock pin latency}} of a clock, midway between early and
# late, with SRAMs left out, as the port-skew rule measures it
proc register_latencies {clock} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} continue
    foreach corner {slow fast} {
      set latency [pin_arrival $pin $corner $clock]
      if {$latency ne ""} {
        dict set found $corner [get_full_name $pin] $latency
      }
    }
  }
  return $found
}

# rise arrival of a clock at a pin at one corner, midway between early and late
proc pin_arrival {pin corner {clock clk}} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] && [string is double $early]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_latency {clock corner} {
  return [mean [dict values [dict get [register_latencies $clock] $corner]]]
}

# mean rise arrival at the clock pins of the SRAMs of one master
proc sram_arrival {master corner} {
  global sram_clock_pin
  return [mean [lmap cell [get_cells -filter "ref_name == $master" *] {
    pin_arrival [sta::find_pin [get_full_name $cell]/$sram_clock_pin] $corner
  }]]
}

# clock arrival at the SRAMs against the registers' mean, and the spread of
# the port registers about the mean of their clock, at each corner
proc report_clock_arrivals {file} {
  global sram_clock_pin
  set out [open $file w]
  set ports [port_register_pins]
  set means {}
  puts $out [format "%-8s %-8s %9s %9s %9s %9s %9s %6s" clock corner mean_ps min_ps max_ps port_early port_late ports]
  foreach clock {clk cfg_clk} {
    dict for {corner pins} [register_latencies $clock] {
      set average [mean [dict values $pins]]
      set offsets {}
      dict for {pin latency} $pins {
        if {[dict exists $ports $pin]} {
          lappend offsets [expr {$latency - $average}]
        }
      }
      set offsets [lsort -real $offsets]
      puts $out [format "%-8s %-8s %9.1f %9.1f %9.1f %9.1f %9.1f %6d" $clock $corner $average \
        [tcl::mathfunc::min {*}[dict values $pins]] [tcl::mathfunc::max {*}[dict values $pins]] \
        [lindex $offsets 0] [lindex $offsets end] [llength $offsets]]
      dict set means $clock,$corner $average
    }
  }
  puts $out ""
  puts $out [format "%-40s %9s %9s %9s" sram arrival_ss lead_ss arrival_ff]
  foreach inst [get_cells -filter is_memory *] {
    set pin [sta::find_pin [get_full_name $inst]/$sram_clock_pin]
    set slow [pin_arrival $pin slow]
    set fast [pin_arrival $pin fast]
    puts $out [format "%-40s %9.1f %9.1f %9.1f" [get_full_name $inst] $slow \
      [expr {[dict get $means clk,slow] - $slow}] $fast]
  }
  close $out
}

# parasitics of the routed wires for every scene, from the kit's one set of
# rules; the database must be written first, as extraction drops the
# router's patches
set timing_scenes {slow fast}
proc read_extracted {spef} {
  global rcx_rules timing_scenes
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach scene $timing_scenes {
    read_spef -corner $scene $spef
  }
}

# markers that the router's checker left in the database under a name
proc marker_count {name} {
  set count 0
  foreach category [[ord::get_db_block] getMarkerCategories] {
    if {[$category getName] eq $name} {
      incr count [$category getMarkerCount]
    }
  }
  return $count
}

# Follows scan chain i from scan_in[i] through buffers and inverters, flop
# by flop, and returns its length, or -1 where it does not reach scan_out[i]
# or forks.
proc chain_length {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set limit [llength [$block getInsts]]
  while {$length <= $limit} {
    set reached {}
    set todo [list $net]
    while {[llength $todo]} {
      set current [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          lappend reached port
        }
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend reached $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend todo [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $reached] != 1} {
      return -1
    }
    if {$reached eq "port"} {
      return $length
    }
    incr length
    set net [[$reached findITerm QN] getNet]
  }
  return -1
}

# the buffer tree behind an input port: {buffers loads largest_fanout}
proc buffer_tree {port} {
  set todo [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  set loads 0
  set largest 0
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } else {
        incr loads
      }
    }
    set largest [expr {max($largest, $fanout)}]
  }
  return [list $buffers $loads $largest]
}
