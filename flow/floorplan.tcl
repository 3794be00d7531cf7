foreach part {common floorplan scan} {
  source [file dirname [info script]]/settings/$part.tcl
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source [file dirname [info script]]/session.tcl
read_verilog $::env(NETLIST)
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell area with the scan flops that replace the plain ones
set scan_width [expr {[[$db findMaster ${scan_master}_R] getWidth] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    continue
  }
  set scanned [string match DFFHQN* [$master getName]]
  foreach pattern $scan_skip {
    if {[string match $pattern [$inst getName]]} {
      set scanned 0
    }
  }
  if {$scanned} {
    set width $scan_width
  }
  set cell_area [expr {$cell_area + $width * $height}]
}

# core of the planned utilization and aspect, on whole sites and rows,
# unless the outline is frozen
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# tile buffer: bank b in column b, upper and lower SRAM of each bank by word parity
set tile_master_db [$db findMaster $tile_master]
set tile_width [expr {[$tile_master_db getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master_db getHeight] / double($dbu)}]
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  $inst getName
}]]
if {[llength $tiles] != 8} {
  error "floorplan: expected 8 tile SRAMs, found [llength $tiles]"
}

# the west pair faces east and the east pair west, both into the central
# channel; the gap inside a pair carries only the outer column's pins
set column_x [list $core_left]
lappend column_x [expr {$core_left + $tile_width + $pair_gap}]
lappend column_x [expr {[lindex $column_x 1] + $tile_width + $channel_width}]
lappend column_x [expr {[lindex $column_x 2] + $tile_width + $pair_gap}]
set lower_y $core_bottom
set upper_y [expr {$core_bottom + $tile_height + $row_gap}]
set centre_line [expr {$core_bottom + $tile_height + $row_gap / 2}]
set tile_top [expr {$upper_y + $tile_height}]
set tile_right [expr {[lindex $column_x 3] + $tile_width}]

foreach name $tiles {
  regexp {(\d+)\D*$} $name -> index
  set column [lindex $tile_columns $index]
  set x [lindex $column_x $column]
  if {[lindex $tile_rows $index] eq "upper"} {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation [lindex $tile_orient_upper $column]
  } else {
    place_macro -macro_name $name -location [list $x $lower_y] -orientation [lindex $tile_orient_lower $column]
  }
}

# knot memory at the east end of the north band, pins west, one column in
# from the east edge for the second pass-through stage
set knot_db [$db findMaster $knot_master]
set knot_width [expr {[$knot_db getWidth] / double($dbu)}]
set knot_height [expr {[$knot_db getHeight] / double($dbu)}]
set knot_x [expr {$core_right - $pass_column - $knot_width}]
set knot_y [expr {$core_top - $knot_height - 0.05}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $knot_master} {
    place_macro -macro_name [$inst getName] -location [list $knot_x $knot_y] -orientation R0
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# halos and taps; tapcell cuts the rows around the macros
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc place_column {ports edge layer first pitch} {
  global die_width die_height
  set position $first
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
      north { set location [list $position $die_height] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

proc ports_like {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

proc bus_order {ports} {
  return [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> x
    regexp {\[(\d+)\]$} $b -> y
    expr {$x - $y}
  }}} $ports]
}

# pass-through: bit i of both edges on one M6 track, south to north
set band_bottom [expr {$tile_top + $macro_halo}]
set band_height [expr {$core_top - $band_bottom}]
set pass_in [bus_order [ports_like {pass_in[*]}]]
set pass_out [bus_order [ports_like {pass_out[*]}]]
set m6_pitch 0.064
set pass_pitch [expr {max(1, int($band_height / [llength $pass_in] / $m6_pitch)) * $m6_pitch}]
set pass_first [expr {$band_bottom + ($band_height - $pass_pitch * [llength $pass_in]) / 2}]
place_column $pass_in west M6 $pass_first $pass_pitch
place_column $pass_out east M6 $pass_first $pass_pitch

# streams: write data over the west pair at the centre line, vectors beside
# binning in the north band, pixels at the middle of the resampler band
set tile_ports [concat [ports_like s_tile_tvalid] [ports_like s_tile_tready] [ports_like s_tile_tlast] \
  [bus_order [ports_like {s_tile_tdata[*]}]]]
place_column $tile_ports west M6 [expr {$centre_line - 0.064 * [llength $tile_ports]}] 0.128

set mv_ports [concat [ports_like s_mv_tvalid] [ports_like s_mv_tready] [ports_like s_mv_tlast] \
  [bus_order [ports_like {s_mv_tdata[*]}]]]
set mv_pitch 0.096
place_column $mv_ports west M4 [expr {$band_bottom + $band_height / 2 - $mv_pitch * [llength $mv_ports] / 2}] $mv_pitch

set pix_ports [concat [ports_like m_pix_tvalid] [ports_like m_pix_tready] [ports_like m_pix_tlast] \
  [bus_order [ports_like {m_pix_tdata[*]}]]]
set pix_middle [expr {($core_bottom + $knot_y - $macro_halo) / 2}]
place_column $pix_ports east M4 [expr {$pix_middle - $mv_pitch * [llength $pix_ports] / 2}] $mv_pitch

# north: register port over the control band, clocks and resets in the middle
set axil_ports [ports_like s_axil_*]
set axil_pitch 0.192
set axil_middle [expr {$core_left + 0.35 * $core_width}]
place_column $axil_ports north M5 [expr {$axil_middle - $axil_pitch * [llength $axil_ports] / 2}] $axil_pitch

set middle [expr {$die_width / 2}]
place_column {clk cfg_clk rst_n cfg_rst_n scan_en scan_mode} north M7 [expr {$middle - 2.56}] 1.024

# chain i runs down and back up its own strip of the core, so its ports sit
# above the strip
set strip [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$core_left + ($chain + 0.5) * $strip}]
  place_column [list "scan_in\[$chain\]"] north M7 [expr {$x - 0.64}] 0
  place_column [list "scan_out\[$chain\]"] north M7 [expr {$x + 0.64}] 0
}

write_db $::env(DB_OUT)
