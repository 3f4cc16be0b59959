# RTU, the kd-tree traversal unit: limits of the specification

kind = "block"
kit = "asap7"

# planned size: about 50,000 placed cells
cells = 50000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

# M8 and M9 belong to the top's power grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_64x256 = 1.2

# Clock, by mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports, by mode

# leaf and hit ports, the triangle tester abuts on the east edge
[[timing.port]]
name = ["leaf_*", "hit_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# dispatcher, result, reset and scan ports, the neighbour across the shader core on the west edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput on the sustained workload

[[goal]]
figure = "bench_node_steps_per_cycle"
min = 2.0

# Outline frozen with the RTL of release 1.2: 269.600 x 224.640 um, 1.2 to 1 at 45% starting utilization
[[goal]]
figure = "die_area_um2"
max = 60563
