# ============================================================================
# kvt.release.toml : layout and frozen table of the released top
# ============================================================================

design = "design.json"

# The top routed at the 1.1 GHz grade with the spare clusters added
[files]
synth = "build/flow/kvt/synth/kvt.v"
def   = "build/flow/kvt/spare/6_final.def"
gds   = "build/flow/kvt/spare/6_final.gds"

# Every cell and wire of the routed top stays; only the spares and their
# tie nets are new
[frozen]
start  = "build/flow/kvt/6_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "the spare stage adds clusters in filler space of the routed top; the spares and their tie nets are new, and nothing else may change"
