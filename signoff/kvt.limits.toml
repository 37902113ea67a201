# Poblano-KVT top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 94000

# The 3% static IR budget per rail is shared as 2.5% here and 0.5% in the
# tile, whose drop was 0.22% in release 1.2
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
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ahb_hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Ports by edge, functional mode
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = ["bio_*", "rsp_*", "rfl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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

# Outline fixed at RTL freeze by 52% starting utilization: 365.09 x 182.52 um
[[goal]]
figure = "die_area_um2"
max = 66640
