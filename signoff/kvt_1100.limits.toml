# Poblano-KVT top level, 1.1 GHz grade: the specification's targets
# Every clock of the subsystem runs 1.1 times faster than in the 1.0 GHz
# grade (core 1.1 GHz, fabric 440 MHz) and each port keeps its share of the
# period, since the neighbours belong to the same grade. Scan shift stays at
# 100 MHz. The 3% static IR budget per rail is shared as 2.5% here and 0.5%
# in the tile, as in the 1.0 GHz grade.
kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_64x256 = 2.0
fakeram7_256x32 = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.0273]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 2.2725
uncertainty_ns = [0.010, 0.0682]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Ports by edge, functional mode
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = ["bio_*", "rsp_*", "rfl_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.137]
output_ns = [0.0, 1.137]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_retrieve_rate"
min = 0.5

[[goal]]
figure = "bench_hit_latency_cycles"
max = 12

# The outline of the 1.0 GHz grade: 365.09 x 182.52 um
[[goal]]
figure = "die_area_um2"
max = 66640
