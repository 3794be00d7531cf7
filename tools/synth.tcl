foreach part {common synth} {
  source $::env(SETTINGS)/$part.tcl
}

set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $synth_dont_use {*}$slow_libs {*}$macro_libs
read_lef -tech $tech_lef
read_lef -library {*}$cell_lefs {*}$macro_lefs

# registers stay as written, for the equivalence and RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low $tie_low -high $tie_high -per_port

# Logic would otherwise pass the synchronizers' borders and read the raw
# reset beside scan_mode in one gate, where case analysis on scan_mode no
# longer cuts the raw reset from the domain.
set_keep_hierarchy -ports rsu_reset_sync

read_rtl -top $top -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SDC)

# the clock gates are cells of the RTL and stay as written
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $::env(STAGES)
report_results
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORTS)/synth_timing.rpt
write_netlist $::env(NETLIST)
