source $::env(SETTINGS)/common.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $::env(DB_IN)

# port drivers and loads of the functional constraints
read_sdc $::env(SDC)

# Before the tree is built a clock port drives every register on one net,
# whose slew would put the registers' internal power far out of their
# tables. Such clocks stay ideal, and the tree's own power is then missing.
set tree 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 200} {
      set tree 0
    }
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  source $rc_script
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Activity of every net from the simulation, given to all pins on the net,
# clock pins included. The simulator writes nets alone, which read_saif
# would match to ports only. The constraints and wire values above are in
# the kit's units (ps, fF), so the command units change only here.
set_cmd_units -time ns
set saif [open $::env(ACTIVITY)]
set text [read $saif]
close $saif
if {![regexp {\(DURATION\s+(\d+)\)} $text -> duration] || ![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\)} $text -> scale unit]} {
  error "power_estimate: no DURATION or TIMESCALE in $::env(ACTIVITY)"
}
set step [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
set duration_ns [expr {$duration * $step}]
set scope [string first "(INSTANCE $::env(ACTIVITY_SCOPE)" $text]
if {$scope < 0} {
  error "power_estimate: no scope $::env(ACTIVITY_SCOPE) in $::env(ACTIVITY)"
}
set nets [string range $text $scope [string first "(INSTANCE " $text [expr {$scope + 10}]]]
set activity [dict create]
foreach {-> name high toggles} [regexp -all -inline {\n\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)} $nets] {
  dict set activity [string map {\\ {}} $name] [list [expr {$toggles / $duration_ns}] [expr {$high * $step / $duration_ns}]]
}
puts "power_estimate: [dict size $activity] nets over [format %.1f $duration_ns] ns in $::env(ACTIVITY)"

set annotated 0
set unannotated {}
set given {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  if {![dict exists $activity $name]} {
    if {[llength $pins]} { lappend unannotated $name }
    continue
  }
  lassign [dict get $activity $name] density duty
  if {[llength $pins]} {
    set_power_activity -pins $pins -density $density -duty $duty
    incr annotated [llength $pins]
    lappend given $pins $density
  }
}
foreach port [all_inputs] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
puts "power_estimate: $annotated pins annotated, [llength $unannotated] nets with pins not in the activity"

# The analyser keeps the clock's own rate on the pins of a clock port's net,
# whatever was set. Count them, and those where it differs from the
# simulation's.
set origins [dict create]
set overridden {}
set table [open $::env(POWER_REPORT).pins w]
foreach {pins density} $given {
  foreach pin $pins {
    lassign [get_property $pin activity] rate pin_duty origin
    puts $table "[string map {\\ {}} [get_full_name $pin]]\t$rate\t$pin_duty\t$origin"
    dict incr origins $origin
    if {$origin ne "user" && abs($rate - $density * 1e9) > 0.01 * $density * 1e9} {
      lappend overridden "[get_full_name $pin] ($origin [format %.4g $rate]/s, simulated [format %.4g [expr {$density * 1e9}]]/s)"
    }
  }
}
close $table
puts "power_estimate: pin activity origins $origins, [llength $overridden] pins away from the simulation"

# groups and instances
set report $::env(POWER_REPORT)
report_power -digits 4 > $report.groups
report_power -instances [get_cells *] -digits 6 > $report.instances
set out [open $report.run w]
puts $out "layout $::env(DB_IN)"
puts $out "parasitics $parasitics"
puts $out "clock_tree [expr {$tree ? "built, clocks propagated" : "not built, clocks ideal and the tree's power left out"}]"
puts $out "activity $::env(ACTIVITY), [format %.1f $duration_ns] ns"
puts $out "annotated_pins $annotated"
puts $out "unannotated_nets [llength $unannotated] [lrange $unannotated 0 4]"
puts $out "origins $origins"
puts $out "overridden_pins [llength $overridden] [lrange $overridden 0 4]"
close $out

if {[llength $overridden]} {
  error "power_estimate: the analyser set [llength $overridden] pins apart from the simulation, such as [lindex $overridden 0]"
}
