# ============================================================================
# kvt.release.toml : layout and frozen table of the released top
# ============================================================================

design = "design.json"

# The routed 1.0 top with the functional ECO of release 1.1 and the spare
# clusters of release 1.2, and the synthesis of the current RTL
[files]
synth = "build/flow/kvt/eco/synth/kvt.v"
def   = "build/flow/kvt/spare/6_final.def"
gds   = "build/flow/kvt/spare/6_final.gds"

# Every cell and wire of release 1.1 stays; only the spares and their tie
# nets are new
[frozen]
start  = "build/flow/kvt/eco/6_final.def"
keep   = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare*"]
reason = "release 1.2 adds spare clusters in filler space of the routed 1.1 top; the spares and their tie nets are new, and nothing else may change"
