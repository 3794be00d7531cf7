set pnr_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set setup_margin 0
set slice_tolerance 1.0
# buffer at each port
set port_buffer BUFx3_ASAP7_75t_L
