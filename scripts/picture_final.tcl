foreach part {common route} {
  source $::env(SETTINGS)/$part.tcl
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# routed layout, signal and clock wires over the cells, without the supply grid
save_image -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGES)/final.png
