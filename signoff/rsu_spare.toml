include = "signoff/rsu.limits.toml"
name = "rsu_spare"
design = "eco/eco1/design.json"

related_clocks = [["clk", "cfg_clk"]]

# the spare-cell layout of revision 2; files.synth is a synthesis of the
# patched RTL, which serves the equivalence check only
[files]
synth = "build/eco1/1_synth.v"
def = "build/spare/final.def"
gds = "build/spare/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through a two-stage synchronizer on its own clock"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the ECO's registers are stitched into them; no spare joins a chain"

# the specification gives scan budgets for shift alone and functional budgets
# for func alone; these cover the other mode of each, as the SDC sets them.
# In shift the reset ports drive the synchronized resets directly (scan_mode 1)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["s_tile_*", "s_mv_*", "m_pix_*", "pass_in*", "pass_out*", "s_axil_*", "rst_n", "cfg_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# capture runs on the tester's clocks of shift, and every port keeps the
# shift budget; the reset ports are held inactive there, as in shift
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["scan_in*", "scan_out*", "s_tile_*", "s_mv_*", "m_pix_*", "pass_in*", "pass_out*", "s_axil_*", "rst_n", "cfg_rst_n"]
modes = ["capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The spares start from the release 1.1 final database. Left out: netlist,
# which gains the spare cells and their tie nets by design, and base_layers,
# because the spares take the place of fill. clock_tree and logic print the
# 146 spare flops as added registers, whose clock and data are tied low.
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_i*_dff*"]
reason = "spare cells added to release 1.1 in free sites, every start cell, net and tree in place; the spare flops are new registers on no clock, excepted"

# The plan's figures: 73 islands of 12 spares and a tie cell each, and no
# start cell removed, moved or resized. The 73 tie nets are new. The detailed
# router rips up and routes again neighbouring nets in the windows that it
# repairs round each island, and the allowance is two of them an island,
# 146: one an island was exceeded with 167 before the spares took the sites
# clear of M2 wires first, and 126 remain.
[[goal]]
figure = "cells_added"
max = 949

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 219

# the hand-off views of release 1.2, each written by make views-spare
[[rebuilt]]
committed = "views/rsu_spare/rsu.lef"
built = "build/spare/views/rsu.lef"

[[rebuilt]]
committed = "views/rsu_spare/rsu_ss.lib"
built = "build/spare/views/rsu_ss.lib"

[[rebuilt]]
committed = "views/rsu_spare/rsu_ff.lib"
built = "build/spare/views/rsu_ff.lib"

[[rebuilt]]
committed = "views/rsu_spare/func.sdc"
built = "build/spare/views/func.sdc"

[[rebuilt]]
committed = "views/rsu_spare/shift.sdc"
built = "build/spare/views/shift.sdc"

[[rebuilt]]
committed = "views/rsu_spare/capture.sdc"
built = "build/spare/views/capture.sdc"
