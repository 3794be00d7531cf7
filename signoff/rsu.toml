include = "signoff/rsu.limits.toml"
design = "design.json"

related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/rsu/1_synth.v"
def = "build/rsu/final.def"
gds = "build/rsu/final.gds"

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
reason = "scan chains are stitched after global placement"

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

# the committed hand-off views, each written by make views
[[rebuilt]]
committed = "views/rsu.lef"
built = "build/rsu/views/rsu.lef"

[[rebuilt]]
committed = "views/rsu_ss.lib"
built = "build/rsu/views/rsu_ss.lib"

[[rebuilt]]
committed = "views/rsu_ff.lib"
built = "build/rsu/views/rsu_ff.lib"

[[rebuilt]]
committed = "views/func.sdc"
built = "build/rsu/views/func.sdc"

[[rebuilt]]
committed = "views/shift.sdc"
built = "build/rsu/views/shift.sdc"

[[rebuilt]]
committed = "views/capture.sdc"
built = "build/rsu/views/capture.sdc"
