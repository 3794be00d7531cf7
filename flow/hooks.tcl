# options and checks that the router adds to OpenROAD's commands; the make
# include names a file of them, and without one the stages use none
set cts_options {}
set repair_design_options {}
proc wiring_faults {} {
  return unchecked
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
