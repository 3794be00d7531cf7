set started [clock seconds]
foreach part {common floorplan scan place cts} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl
source [file dirname [info script]]/measure.tcl
source [file dirname [info script]]/hooks.tcl
set_wire_values
# the platform prices clock wires at 51 ohm/um, where the tree runs on M5 at 19
set_wire_rc -clock -layer $clock_wire_layer
read_sdc $::env(SDC)
set_dont_use $pnr_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname [info script]]/slices.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $::env(REPORTS)

# The SRAMs leave the tree while it is built, or the builder puts them on a
# macro tree of their own with an arrival of its choosing. An SRAM behind a
# clock gate leaves it through the gate's clock pin, and its branch later
# takes that pin, so that the arrival at the SRAM counts the gate.
set srams {}
set sram_sinks {}
set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set sink [$inst findITerm $sram_clock_pin]
  foreach iterm [[$sink getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
      set sink [$driver findITerm CLK]
      incr sram_gates
    }
  }
  $sink disconnect
  lappend srams $inst
  dict set sram_sinks [$inst getName] $sink
}
puts "cts: [llength $srams] SRAMs, $sram_gates of them behind a clock gate"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options
set ::clock_tree_built 1
report_cts -out_file $reports/4_cts_tree.rpt

# no clock gate or clock port drives registers without a tree
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set registers [llength [lmap iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]} continue
    set iterm
  }]]
  if {$registers} {
    insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
      -buffer_name [$inst getName]_tree -net_name [$net getName]_tree
    incr gated
  }
}
foreach port {clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      error "cts: $port still drives [[$iterm getInst] getName] directly"
    }
  }
}
puts "cts: $gated clock gates given a buffer"

# SRAM clocks: the tile SRAMs and the knot memory each get a branch of their
# own from the clock port, built beside the register tree, which ends at the
# SRAMs' clock gates. Delay cells at its head then hold the SRAM pins
# $sram_clock_lead ps ahead of the registers' mean at SS, which keeps hold at
# the SRAM inputs without hold buffers and lends the read paths that time.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set head_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set head_y [expr {[$port_box yMin] - round(2 * $row_height * $dbu)}]
set branches {}
foreach master [list $tile_master $knot_master] {
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_$master]
  set net [odb::dbNet_create $block clk_$master]
  $net setSigType CLOCK
  [$head findITerm A] connect [$clock_port getNet]
  [$head findITerm Y] connect $net
  $head setLocation $head_x $head_y
  $head setPlacementStatus PLACED
  foreach inst $srams {
    if {[[$inst getMaster] getName] eq $master} {
      [dict get $sram_sinks [$inst getName]] connect $net
    }
  }
  lappend branches $master $net
}
detailed_placement
clock_tree_synthesis -clk_nets [lmap {master net} $branches { $net getName }] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options
estimate_parasitics -placement

set clk_mean [mean_latency clk slow]
set target [expr {$clk_mean - $sram_clock_lead}]
foreach {master net} $branches {
  set delays 0
  while {[sram_arrival $master slow] < $target - $clock_balance_step / 2} {
    insert_buffer -net [$net getName] -buffer_cell $clock_balance_buffer \
      -buffer_name clk_${master}_delay -net_name clk_${master}_delay
    estimate_parasitics -placement
    incr delays
  }
  puts [format "cts: %s clocked at %.1f ps behind %d delay buffers, target %.1f ps" \
    $master [sram_arrival $master slow] $delays $target]
}

# cfg_clk is timed with clk as a related clock, so its tree, a third as
# deep, waits at the root for the mean arrival of clk, or every crossing out
# of it needs hold buffers
set cfg_root [[$block findBTerm cfg_clk] getNet]
set delays 0
while {$clk_mean - [mean_latency cfg_clk slow] > $clock_balance_step / 2} {
  insert_buffer -net [$cfg_root getName] -buffer_cell $clock_balance_buffer \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  estimate_parasitics -placement
  incr delays
}
puts [format "cts: %d buffers delay cfg_clk, mean %.1f ps against %.1f ps of clk" \
  $delays [mean_latency cfg_clk slow] $clk_mean]
detailed_placement

# timing with the built tree, port budgets from its mean arrival
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers that arrive early against their clock's mean get a delay
# buffer of their own. Late ones can only be reported.
set ports [port_register_pins]
set padded 0
foreach clock {clk cfg_clk} {
  set latencies [register_latencies $clock]
  set means [dict map {corner pins} $latencies { mean [dict values $pins] }]
  foreach pin [dict keys [dict get $latencies slow]] {
    if {![dict exists $ports $pin]} continue
    set late [tcl::mathfunc::max {*}[lmap corner [dict keys $means] {
      expr {[dict get $latencies $corner $pin] - [dict get $means $corner]}
    }]]
    if {$late < -$port_skew_aim} {
      insert_buffer -load_pins [sta::find_pin $pin] -buffer_cell $port_delay_buffer \
        -buffer_name port_skew -net_name port_skew
      incr padded
    }
  }
}
puts "cts: $padded port registers given a delay buffer"
if {$padded} {
  detailed_placement
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# repair with the slot registers untouchable, as in placement
set slotted [slice_fix]
set_dont_touch $slotted
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
unset_dont_touch $slotted
check_placement

estimate_parasitics -placement
report_stage cts $reports/4_cts.metrics
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
  > $reports/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
  > $reports/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
slice_report $reports/4_cts_slices.rpt

# clock figures at both corners
set skew [open $reports/4_cts_skew.rpt w]
foreach corner {slow fast} {
  with_output_to_variable text [list report_clock_skew -corner $corner]
  puts $skew $text
  with_output_to_variable text [list report_clock_latency -corner $corner]
  puts $skew $text
}
close $skew
report_clock_arrivals $reports/4_cts_arrivals.rpt

write_db $::env(DB_OUT)
set metrics [open $reports/4_cts.metrics a]
puts $metrics "wall_s [expr {[clock seconds] - $started}]"
close $metrics
