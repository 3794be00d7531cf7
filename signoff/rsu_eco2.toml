include = "signoff/rsu.limits.toml"
name = "rsu_eco2"
design = "eco/eco2/design.json"

related_clocks = [["clk", "cfg_clk"]]

# the metal-only ECO of revision 3 on release 1.2; files.synth is a
# synthesis of the revision-3 RTL, which serves the equivalence check only
[files]
synth = "build/eco2/1_synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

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
reason = "scan chains are stitched after global placement, and the registers of ECO 1 and ECO 2 are stitched into them"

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

# ECO 2 starts from the release 1.2 final DEF and changes metal and vias
# alone, on M1 to M5 and V1 to V4; the layers above are held. Left out:
# logic and netlist, since 18 spares of three islands take the new function,
# its four registers among them, and their ties are cut. clock_tree prints
# the four spare flops that join clock leaves.
[frozen]
start = "build/spare/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_i53_dff0", "spare_i53_dff1", "spare_i63_dff0", "spare_i63_dff1"]
reason = "revision 3 in spares and metal on release 1.2; the four spare flops that become the event history join the clock leaves of the registers they serve"

# The plan's goals: no cell added, removed, moved or resized, fill included,
# and no net rerouted beyond the change's own 39: 18 new nets, 8 that lose a
# pin and are routed again, and 13 that gain a branch. The allowance for
# neighbours is 0, since every other wire is held during the route. The
# first goal, 34, left out the ID bit.
[[goal]]
figure = "cells_added"
max = 0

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
max = 39

# the hand-off views of release 1.3, each written by make views-eco2
[[rebuilt]]
committed = "views/rsu_eco2/rsu.lef"
built = "build/eco2/views/rsu.lef"

[[rebuilt]]
committed = "views/rsu_eco2/rsu_ss.lib"
built = "build/eco2/views/rsu_ss.lib"

[[rebuilt]]
committed = "views/rsu_eco2/rsu_ff.lib"
built = "build/eco2/views/rsu_ff.lib"

[[rebuilt]]
committed = "views/rsu_eco2/func.sdc"
built = "build/eco2/views/func.sdc"

[[rebuilt]]
committed = "views/rsu_eco2/shift.sdc"
built = "build/eco2/views/shift.sdc"

[[rebuilt]]
committed = "views/rsu_eco2/capture.sdc"
built = "build/eco2/views/capture.sdc"
