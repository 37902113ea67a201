# Poblano-KVT bucket table tile, 1.1 GHz grade: the specification's targets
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
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]
