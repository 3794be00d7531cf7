# R10: no path may run from an input port to an output port in func
source $::env(SETTINGS)/common.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
read_sdc $::env(SDC)

# clock ports start register paths, not port-to-port paths
set data_inputs {}
foreach port [all_inputs] {
  if {[lsearch -exact {clk cfg_clk} [get_name $port]] < 0} {
    lappend data_inputs $port
  }
}
set paths [find_timing_paths -from $data_inputs -to [all_outputs] -unconstrained -group_path_count 100]

set out [open $::env(REPORT) w]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "path $start -> $end"
}
puts $out "port_paths [llength $paths]"
close $out
if {[llength $paths]} {
  puts "port-paths: FAIL, [llength $paths] paths from an input port to an output port"
  exit 1
}
puts "port-paths: PASS, no path from an input port to an output port"
