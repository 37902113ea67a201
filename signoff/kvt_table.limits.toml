# Poblano-KVT bucket table tile: the specification's targets
kind = "block"
kit = "asap7"
cells = 3000

# The tile's share of the 3% static IR budget per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
