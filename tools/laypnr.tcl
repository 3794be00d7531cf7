# laypnr's options beyond OpenROAD's, for the stages in flow/

# Without -max_skew the tree builder trades skew for timing; -max_slew is
# its aim at the register clock pins. Only the clock tree stage sets them.
if {[info exists clock_max_skew]} {
  set cts_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]
}

# Ports under case analysis (scan_en) keep all their loads unless
# repair_design is told to buffer them too.
set repair_design_options {-case_ports}

# opens, dead ends and rings, by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
