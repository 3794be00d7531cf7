# detailed routing stays within the signal layers; pins on M1 are reached
# from M2
set route_bottom_layer M2
set route_top_layer M7

# fill cells only: decap cells placed after routing can break spacing to wires
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

set rcx_rules $platform/rcx_patterns.rules

# hold margin of the repair on the global routes
set route_hold_margin 0
