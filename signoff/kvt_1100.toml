# ============================================================================
# kvt_1100.toml : sign-off configuration of the top at 1.1 GHz
# ============================================================================

# The same layouts as at 1.0 GHz, judged at the grade's periods and port
# shares. The release and each rehearsal are variants, as in signoff/kvt.toml.
include = ["signoff/kvt_1100.limits.toml", "signoff/kvt.power.toml", "signoff/kvt.common.toml",
           "signoff/kvt_1100.$variant.toml"]

[vars]
variant = "release"

# Hardened tile, placed twice, with the levels check reading its run at
# the grade
[[macro]]
name = "kvt_table"
lef  = "build/flow/kvt_table/spare/abstract/kvt_table.lef"
gds  = "build/flow/kvt_table/spare/6_final.gds"
report = "build/signoff/kvt_table_1100/report.json"
lib  = { slow = "build/flow/kvt_table/spare/abstract/kvt_table_SS.lib", typical = "build/flow/kvt_table/spare/abstract/kvt_table_TT.lib", fast = "build/flow/kvt_table/spare/abstract/kvt_table_FF.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kvt_1100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvt.shift.sdc"]
