# ============================================================================
# kvt_table.common.toml : tile entries shared by both grades
# ============================================================================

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

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chain is stitched after the first placement"
