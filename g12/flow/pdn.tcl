foreach part {common floorplan pdn} {
  source [file dirname [info script]]/settings/$part.tcl
}
read_db $::env(DB_IN)
source [file dirname [info script]]/session.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M9 joined to the rails by via stacks, and
# nothing on M3 to M7 but via pads
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach offset $strap_offsets {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $offset \
    -extend_to_core_ring
}

# An M8 strap over the rows would hide every rail beneath it from the M9
# stacks, so the M8 straps run in the margin north and south of the core,
# as the ring that ties the M9 straps together.
add_pdn_ring -grid core -layers {M8 M9} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_connect -grid core -layers {M1 M2}
# a stack of two cut columns carries the small current of one rail and
# leaves the vertical tracks under the strap free
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -max_columns 2 \
  -min_width_layers {M3 M4 M5 M6 M7 M8}
# the default cut array between M8 and M9 fails the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# the SRAMs' M4 supply stripes meet the M9 straps through via stacks
define_pdn_grid -name sram -macro -cells [list $tile_master $knot_master] \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $stack_cut_pitch -max_columns 2 \
  -min_width_layers {M5 M6 M7 M8}

pdngen

report_stage floorplan $::env(REPORTS)/2_floorplan.metrics 0
write_db $::env(DB_OUT)
