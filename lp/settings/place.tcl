
# low-power derivative: each SRAM clock gate drives its SRAM's clock pin,
# about 25 fF, without a buffer, so it takes the strongest gate of the kit,
# in LVT as the tree cells are. The RTL's ICGx1 gave 380 ps of slew there.
set sram_gate_cell ICGx8DC_ASAP7_75t_L
