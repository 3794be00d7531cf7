# slack the ECO repairs to, on the extracted wires
set eco_setup_margin 0
set eco_hold_margin 0

# ends that hold repair leaves get up to this many buffers in front of the pin
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_passes 8
