foreach part {common floorplan scan route} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/measure.tcl

# every scan chain still runs from its input port to its output port, and
# scan_en reaches the flops through a buffer tree
set report [open $::env(REPORTS)/final_scan.rpt w]
set broken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [chain_length $chain]
  puts $report "chain $chain length $length"
  if {$length < 0} {
    incr broken
  }
}
lassign [buffer_tree scan_en] buffers loads largest
puts $report "scan_en: $buffers buffers, $loads loads, largest fanout $largest"
close $report
if {$broken} {
  error "final: $broken scan chains are broken, see final_scan.rpt"
}

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)

# the netlist leaves out the cells without logic: fill and taps
write_verilog -remove_cells [concat $filler_cells $tap_cell] $::env(NETLIST_OUT)
