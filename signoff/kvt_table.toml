# ============================================================================
# kvt_table.toml : sign-off configuration of the bucket table tile
# ============================================================================

include = "signoff/kvt_table.limits.toml"
design  = "designs/kvt_table.json"

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

# Macros of the top, for the bench in which the tile is tested
[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]

# Port budgets, functional mode
# Inputs come from the top's station registers, whose clock-to-output and wire
# give at least 20 ps, and results feed the merge in R2, which needs most of the
# cycle, so outputs leave 300 ps inside the tile.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.5]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Port budgets in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Layout: the routed 1.0 tile with the spare clusters of release 1.2
[files]
synth = "build/flow/kvt_table/synth/kvt_table.v"
def   = "build/flow/kvt_table/spare/6_final.def"
gds   = "build/flow/kvt_table/spare/6_final.gds"

# Every cell and wire of release 1.0 stays; only the spares and their tie
# nets are new
[frozen]
start  = "build/flow/kvt_table/6_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "release 1.2 adds spare clusters in filler space of the routed 1.0 tile; the spares and their tie nets are new, and nothing else may change"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kvt_table.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvt_table.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after the first placement"
