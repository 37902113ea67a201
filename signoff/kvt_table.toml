# ============================================================================
# kvt_table.toml : sign-off configuration of the bucket table tile
# ============================================================================

include = ["signoff/kvt_table.limits.toml", "signoff/kvt_table.common.toml"]
design  = "designs/kvt_table.json"

# Port budgets, functional mode
# Inputs come from the top's station registers, whose clock-to-output and wire
# give at least 20 ps, and results feed the merge in R2, which needs most of the
# cycle, so outputs leave 300 ps inside the tile.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.5]
output_ns = [0.0, 0.7]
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
sdc  = ["constraints/kvt_table.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvt_table.shift.sdc"]
