# Dahlgren-DICE engine: top logic, nine SRAMs and four gather partitions.
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 18,000 cells of the top's own logic.
cells = 36000

# The engine grid's share of the 2.4% static drop allowed at the virus power
# (3% at 1.25 times that power).
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The virus vector: all four ways probed at one entry per cycle while codes stream.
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

# TAP clock, 50 MHz, asynchronous to core_clk.
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# Ingress, west edge: the fabric router abuts.
[[timing.port]]
name = "in_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Egress, east edge: the router sits across a channel.
[[timing.port]]
name = "out_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TAP, south edge: 45% of the TCK period.
[[timing.port]]
name = "tms"
modes = ["func", "shift", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan, south edge: 45% of the TCK period, 9 ns of the 10 ns shift cycle.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_codes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_dict_entries_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: 279.936 x 386.10 um, two rows of two
# partitions around the spine (specification, RTL freeze).
[[goal]]
figure = "die_area_um2"
max = 108084
