# Shad-ILD tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
# 3% at 1.25 times the virus load is 2.4% at the virus load, of which the tile takes 0.7%
ir_drop_pct = 0.7

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"

# Outline at RTL freeze: 46.116 x 42.930 um, which gives the specified 58% utilization
[[goal]]
figure = "die_area_um2"
min = 1960
max = 1980
