set rail_width 0.018
set strap_width 1.6
# each tile SRAM column (16.72 um) has a VDD and a VSS strap over it
set strap_pitch 14.4
set ring_width 1.0
set ring_spacing 1.0
set ring_offset 1.2
set stack_cut_pitch 0.114
set m8_m9_cut_pitch 0.114
