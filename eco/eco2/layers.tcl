# metal and via layers that ECO 2 may change, as the technology LEF names
# them. New wires are routed on M2 to M4 and reach the pins on M1. The tie
# nets of both islands reach M4 in release 1.2 and are routed again, and a
# branch may join its net's wire on M5 through a V4 cut, so M6 to M9 and V5
# to V9 stay as they are.
set eco_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5}
set eco_route_layers M2-M4
set eco_bottom_layer M2
