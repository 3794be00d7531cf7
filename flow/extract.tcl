foreach part {common route} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The technology LEF gives the cuts no resistance, and a DEF brings none, so
# they take the kit's values before extraction. A library sets the units
# that the kit's values are given in.
read_liberty [lindex $fast_libs 0]
source $rc_script
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(SPEF_OUT)
