# Gather partition, hardened once and placed four times in the engine.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 21,000 cells.
cells = 42000

# The partition's share of the 2.4% static drop allowed at the virus power
# (3% at 1.25 times that power).
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The virus vector: all eight banks read every cycle.
[power]
workload = "test=workload"

# Scan shift and capture at 100 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# 1.1 GHz, functional and memory BIST.
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_sorted_codes_per_cycle"
min = 8.0

[[goal]]
figure = "bench_clustered_codes_per_cycle"
min = 8.0

[[goal]]
figure = "bench_random_codes_per_cycle"
min = 6.0

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline fixed at RTL freeze: 135.108 x 97.20 um, from 54% starting
# utilization at about 1.4:1 (specification, RTL freeze).
[[goal]]
figure = "die_area_um2"
max = 13133

[[goal]]
figure = "outline_ratio"
value = "die_width_um / die_height_um"
min = 1.3
max = 1.5
