# ============================================================================
# kvt_table.toml : sign-off configuration of the bucket table tile
# ============================================================================

include = "signoff/kvt_table.limits.toml"
design  = "designs/kvt_table.json"

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]
