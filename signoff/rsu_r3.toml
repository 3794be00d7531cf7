include = "signoff/rsu.limits.toml"
name = "rsu_r3"
design = "eco/eco2/design.json"

related_clocks = [["clk", "cfg_clk"]]

# revision 3 laid out afresh at 1.0 GHz; files.synth is the level's own
# synthesis, from which the layout starts
[files]
synth = "build/r3/1_synth.v"
def = "build/r3/final.def"
gds = "build/r3/final.gds"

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

# The footprint is that of the released line, whose pins and outline are the
# same from release 1.0 to 1.3, so the release 1.0 final DEF stands for it.
# Cells, nets and wires are all new, so only the footprint is kept, with the
# M9 supply straps, and the cell figures that the check prints carry no goal.
[frozen]
start = "build/rsu/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "revision 3 takes the footprint and M9 supply straps of release 1.3 unchanged, so that the SoC floorplan takes any of the blocks"

# the hand-off views of the level, each written by make r3-views
[[rebuilt]]
committed = "views/rsu_r3/rsu.lef"
built = "build/r3/views/rsu.lef"

[[rebuilt]]
committed = "views/rsu_r3/rsu_ss.lib"
built = "build/r3/views/rsu_ss.lib"

[[rebuilt]]
committed = "views/rsu_r3/rsu_ff.lib"
built = "build/r3/views/rsu_ff.lib"

[[rebuilt]]
committed = "views/rsu_r3/func.sdc"
built = "build/r3/views/func.sdc"

[[rebuilt]]
committed = "views/rsu_r3/shift.sdc"
built = "build/r3/views/shift.sdc"

[[rebuilt]]
committed = "views/rsu_r3/capture.sdc"
built = "build/r3/views/capture.sdc"
