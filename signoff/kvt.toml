# ============================================================================
# kvt.toml : sign-off configuration of the top level
# ============================================================================

# The release and each rehearsal of the metal-only ECO flow are variants;
# their design, layout files and frozen table stand in signoff/kvt.VARIANT.toml
include = ["signoff/kvt.limits.toml", "signoff/kvt.power.toml", "signoff/kvt.common.toml", "signoff/kvt.$variant.toml"]

[vars]
variant = "release"

# Hardened tile, placed twice. The levels check and the power of each copy
# read the tile's run at 1.0 GHz by name: without a path the command takes
# whichever run of the tile it finds under build/signoff, and the grade's
# run (kvt_table_1100) gave each copy 1.147 mW more.
[[macro]]
name = "kvt_table"
lef  = "build/flow/kvt_table/spare/abstract/kvt_table.lef"
gds  = "build/flow/kvt_table/spare/6_final.gds"
report = "build/signoff/kvt_table/report.json"
lib  = { slow = "build/flow/kvt_table/spare/abstract/kvt_table_SS.lib", typical = "build/flow/kvt_table/spare/abstract/kvt_table_TT.lib", fast = "build/flow/kvt_table/spare/abstract/kvt_table_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kvt.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvt.shift.sdc"]
