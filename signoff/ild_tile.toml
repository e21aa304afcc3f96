include = "signoff/ild_tile.limits.toml"
design = "designs/ild_tile.json"
patience = 2

[files]
synth = "build/ild_tile/synth/ild_tile.v"
def = "build/ild_tile/pnr/results/asap7/ild_tile/base/6_final.odb.def"
gds = "build/ild_tile/pnr/results/asap7/ild_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ild_tile.func.sdc", "constraints/scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ild_tile.shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out to 0"

# Constant outputs
[[allow]]
what = "constant_output"
names = [
  "la_valid_out[0]", "la_valid_out[1]", "la_valid_out[2]", "la_valid_out[3]", "la_valid_out[4]",
  "la_valid_out[5]", "la_valid_out[6]", "la_valid_out[7]",
]
reason = "the tile's own lookahead bytes are always valid, so la_valid_out[7:0] is tied to 1"

# Port budgets
# The tile's budgets come from the top's: a path between two levels, or between two tiles, gets the
# period less setup uncertainty (1078 ps), shared out as in the tables of Port budgets (Tile). Every
# number below is the smallest delay that the SDC gives to a port of the group.

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

# North: fetch bytes, 500 ps outside the block and 100 ps from the top's pin to the tile's
[[timing.port]]
name = "fetch_data*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"

# South: stage enables, computed from the band's registers and spread along the band
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "a_from_spare"
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"

# East: the next tile's registers reach the pin 180 ps after the clock, and the channel adds 10 ps.
# The lookahead links join two tiles in both modes, so shift keeps the functional split: half of the
# shift cycle on each side would leave nothing for the bytes that cross the tile.
[[timing.port]]
name = "la_in*"
input_ns = [0.0, 0.19]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "la_valid_in*"
input_ns = [0.0, 0.19]
driver = "BUFx4_ASAP7_75t_R"

# West: registered bytes leave within 180 ps, and forwarded ones within 120 ps of arriving
[[timing.port]]
name = "la_out*"
output_ns = [0.0, 0.768]
load_ff = 10

[[timing.port]]
name = "la_valid_out*"
output_ns = [0.0, 0.768]
load_ff = 10

# South: results leave their registers within 180 ps, and the band's clusters take the rest
[[timing.port]]
name = "res*"
modes = ["func"]
output_ns = [0.0, 0.898]
load_ff = 10

# Scan ports, in both modes: the chip's test routing takes half of the cycle, as at the top
[[timing.port]]
name = "scan_en"
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]
load_ff = 10

# Shift: the tester drives and strobes every pin with half of the 10 ns cycle
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
