include = "signoff/rsu_g12.limits.toml"
name = "rsu_g12"
design = "g12/design.json"

related_clocks = [["clk", "cfg_clk"]]

# revision 3 laid out afresh at 833 ps; files.synth is the grade's own
# synthesis, from which the layout starts
[files]
synth = "build/g12/1_synth.v"
def = "build/g12/final.def"
gds = "build/g12/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g12/func.sdc"]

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
# In func the scan ports keep half a core period. In shift the reset ports
# drive the synchronized resets directly (scan_mode 1)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]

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
# Cells, nets and wires are all new, so only the footprint is kept, and the
# cell figures that the check prints carry no goal.
[frozen]
start = "build/rsu/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade takes the footprint of release 1.3 unchanged, so that the SoC floorplan takes either block"

# the hand-off views of the grade, each written by make g12-views
[[rebuilt]]
committed = "views/rsu_g12/rsu.lef"
built = "build/g12/views/rsu.lef"

[[rebuilt]]
committed = "views/rsu_g12/rsu_ss.lib"
built = "build/g12/views/rsu_ss.lib"

[[rebuilt]]
committed = "views/rsu_g12/rsu_ff.lib"
built = "build/g12/views/rsu_ff.lib"

[[rebuilt]]
committed = "views/rsu_g12/func.sdc"
built = "build/g12/views/func.sdc"

[[rebuilt]]
committed = "views/rsu_g12/shift.sdc"
built = "build/g12/views/shift.sdc"

[[rebuilt]]
committed = "views/rsu_g12/capture.sdc"
built = "build/g12/views/capture.sdc"
