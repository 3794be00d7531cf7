# tree cells, in LVT for a short insertion delay
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 50
set clock_max_slew 60

# delay cells at the heads of cfg_clk and the SRAM branches, about 25 ps
# each at SS
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 25

# a clock gate or port that still drives registers directly gets this buffer
set clock_leaf_buffer BUFx8_ASAP7_75t_L

# SRAM clocks: each SRAM master gets a branch of its own, held this far
# ahead of the registers' mean at SS
set sram_clock_pin clk
set sram_clock_lead 60

# port registers further than this from their clock's mean, in ps, are
# reported, and the early ones get a delay buffer
set port_skew_aim 25
set port_delay_buffer BUFx2_ASAP7_75t_L

# repair after the tree
set hold_margin 5
