# ============================================================================
# kvt.toml : sign-off configuration of the top level
# ============================================================================

# The release and each rehearsal of the metal-only ECO flow are variants;
# their design, layout files and frozen table stand in signoff/kvt.VARIANT.toml
include = ["signoff/kvt.limits.toml", "signoff/kvt.power.toml", "signoff/kvt.common.toml", "signoff/kvt.$variant.toml"]

[vars]
variant = "release"

# Hardened tile, placed twice
[[macro]]
name = "kvt_table"
lef  = "build/flow/kvt_table/spare/abstract/kvt_table.lef"
gds  = "build/flow/kvt_table/spare/6_final.gds"
lib  = { slow = "build/flow/kvt_table/spare/abstract/kvt_table_SS.lib", typical = "build/flow/kvt_table/spare/abstract/kvt_table_TT.lib", fast = "build/flow/kvt_table/spare/abstract/kvt_table_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kvt.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvt.shift.sdc"]
