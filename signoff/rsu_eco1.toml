include = "signoff/rsu.limits.toml"
name = "rsu_eco1"
design = "eco/eco1/design.json"

related_clocks = [["clk", "cfg_clk"]]

# the ECO's final layout; files.synth is a synthesis of the patched RTL,
# which serves the equivalence check only
[files]
synth = "build/eco1/1_synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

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
reason = "scan chains are stitched after global placement, and the ECO's registers are stitched into them"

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

# The ECO starts from the release 1.0 final database. Left out: logic and
# netlist, which the change alters by design; clock_tree, which gains the
# ten new registers as sinks on existing leaves; base_layers, because new
# cells take the place of fill.
[frozen]
start = "build/rsu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on release 1.0: new cells in free sites, every start cell in place"

# The ECO's own targets, from its netlist change: 73 new cells and none
# removed, moved or resized; 157 nets whose pins change, 73 of them new,
# and up to a tenth more for neighbours that the detailed router rips up.
[[goal]]
figure = "cells_added"
max = 73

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
max = 173

# the hand-off views of the ECO, each written by make views-eco1
[[rebuilt]]
committed = "views/rsu_eco1/rsu.lef"
built = "build/eco1/views/rsu.lef"

[[rebuilt]]
committed = "views/rsu_eco1/rsu_ss.lib"
built = "build/eco1/views/rsu_ss.lib"

[[rebuilt]]
committed = "views/rsu_eco1/rsu_ff.lib"
built = "build/eco1/views/rsu_ff.lib"

[[rebuilt]]
committed = "views/rsu_eco1/func.sdc"
built = "build/eco1/views/func.sdc"

[[rebuilt]]
committed = "views/rsu_eco1/shift.sdc"
built = "build/eco1/views/shift.sdc"

[[rebuilt]]
committed = "views/rsu_eco1/capture.sdc"
built = "build/eco1/views/capture.sdc"
