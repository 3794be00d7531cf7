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

# The ECO starts from the release 1.0 final database. Left out: logic and
# netlist, which the change alters by design; clock_tree, which gains the
# nine new registers as sinks on existing leaves; base_layers, because new
# cells take the place of fill.
[frozen]
start = "build/rsu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on release 1.0: new cells in free sites, every start cell in place"
