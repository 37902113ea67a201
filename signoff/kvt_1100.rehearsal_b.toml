# ============================================================================
# kvt_1100.rehearsal_b.toml : rehearsal (b) of the metal-only ECO flow
# ============================================================================

# The rehearsal's RTL and bench are the released ones with eco/rehearsal_b.patch
# applied to a copy, and its layout is the released top with the gates of
# eco/rehearsal_b.gates built from spares alone. It ships at 1.1 GHz, so it
# is judged at the grade.
design = "build/rehearsal/b/design.json"

# The reference netlist is the release synthesis with the cones of the
# points that the patch moves taken from the synthesis of the patched RTL
# (build/rehearsal/b/join, proved against the patched RTL), so that the units
# that the patch leaves alone keep the mapping that the routed top was
# built from
[files]
synth = "build/rehearsal/b/join/kvt.v"
def   = "build/flow/kvt/metal_b/6_final.def"
gds   = "build/flow/kvt/metal_b/6_final.gds"

# A metal-only change: every cell, fill included, stays in its place
[frozen]
start  = "build/flow/kvt/spare/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a rehearsal of the metal-only ECO flow changes only connections of spare cells and of the patched nets on the release 2.0 top"
