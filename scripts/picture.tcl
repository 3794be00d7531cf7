foreach part {common place} {
  source $::env(SETTINGS)/$part.tcl
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# placement, without the supply grid
save_image -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGES)/3_place.png

# global-route congestion over the same view
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -congestion_report_file $::env(IMAGES)/3_place_congestion.rpt
save_image -width 1400 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(IMAGES)/3_place_congestion.png
