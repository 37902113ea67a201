# ============================================================================
# kvt_table_1100.toml : sign-off configuration of the tile at 1.1 GHz
# ============================================================================

include = ["signoff/kvt_table_1100.limits.toml", "signoff/kvt_table.common.toml"]
design  = "designs/kvt_table_1100.json"

# Port budgets, functional mode
# The shares of the 1.0 GHz budgets, since the top's station registers and
# its merge in R2 keep their shares of the period. Inputs arrive by 455 ps and
# outputs leave 273 ps inside the tile.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.455]
output_ns = [0.0, 0.636]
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

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kvt_table_1100.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvt_table.shift.sdc"]
