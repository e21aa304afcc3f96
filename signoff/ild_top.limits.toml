# Shad-ILD top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[limits]
# 3% at 1.25 times the virus load is 2.4% at the virus load, of which the top takes 1.7%
ir_drop_pct = 1.7

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Fetch link, north edge
[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Decode link, south edge
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Back-end flush, west edge
[[timing.port]]
name = "flush"
modes = ["func"]
input_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register port, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=virus"

# Fetch block to marked bytes, with no contention
[[goal]]
figure = "bench_latency_cycles"
max = 7

# Cycles beyond one a block plus one a misprediction and one a long instruction
[[goal]]
figure = "bench_workload_excess_cycles"
max = 0

# Outline at RTL freeze: 440.91 x 62.91 um, eight tiles at 58% utilization in one row with the band
[[goal]]
figure = "die_area_um2"
max = 27740
