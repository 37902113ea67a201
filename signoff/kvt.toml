# ============================================================================
# kvt.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/kvt.limits.toml"
design  = "design.json"

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/macros/fakeram7_64x256.sv"]
