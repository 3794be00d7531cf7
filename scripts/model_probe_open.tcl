# The same port's hold arc in a timing model written by the open timing
# analyser, from the final netlist and the corner's parasitics, against its
# own flat timing; appended to the table of scripts/model_probe.tcl.
#
# In: SETTINGS, CORNER, NETLIST, SPEF, SDC, PORT, CLOCK, WORK, TABLE, RUN.
source $::env(SETTINGS)/common.tcl
set corner $::env(CORNER)
set port_name $::env(PORT)
set clock_name $::env(CLOCK)
foreach lib [concat [dict get [dict create ss $slow_libs ff $fast_libs] $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set model $::env(WORK)/model_open.lib
write_timing_model -library_name probe -cell_name $top $model
set handle [open $model]
set text [read $handle]
close $handle
set start [string first "pin(\"$port_name\")" $text]
if {$start < 0} {
  error "model $model has no pin $port_name"
}
set body [string range $text $start [expr {[string first "\n    \}" $text $start] - 1}]]
if {![regexp -indices "related_pin : \"$clock_name\";\\s*timing_type : hold_rising;" $body found]} {
  error "model $model has no hold arc of $port_name on $clock_name"
}
set figures {}
foreach rf {rise fall} {
  if {![regexp -start [lindex $found 1] [string map [list RF $rf] {RF_constraint\((\w+)\) \{\s*values\("([-\d.]+)}] $body -> template value]} {
    error "model $model: no $rf constraint for $port_name"
  }
  dict set figures $rf template $template
  dict set figures $rf model $value
}

set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock $clock_name [get_ports $port_name]
foreach rf {rise fall} {
  set paths [find_timing_paths -${rf}_from [get_ports $port_name] -path_delay min]
  if {![llength $paths]} {
    error "no hold path from $rf of $port_name"
  }
  dict set figures $rf flat [expr {-[get_property [lindex $paths 0] slack]}]
}

set out [open $::env(TABLE) a]
puts $out ""
puts $out "The open timing analyser (sta) on the final netlist, with the same libraries,"
puts $out "constraints and parasitics, wrote its own model of the block; its hold arc of"
puts $out "$port_name is a [dict get $figures fall template] table. Its own flat timing and that model:"
puts $out ""
foreach rf {rise fall} {
  set model_value [dict get $figures $rf model]
  set flat_value [dict get $figures $rf flat]
  puts $out [format "- %s: model %.2f, flat %.2f, difference %+.2f ps" $rf $model_value $flat_value [expr {$model_value - $flat_value}]]
}
puts $out ""
puts $out "Run: $::env(RUN)."
close $out
puts "model-probe-open: written to $::env(TABLE)"
