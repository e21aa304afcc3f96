include = "signoff/ild_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ild_top/synth/ild_top.v"
def = "build/ild_top/pnr/results/asap7/ild_top/base/6_final.odb.def"
gds = "build/ild_top/pnr/results/asap7/ild_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ild_top.func.sdc", "constraints/scan_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ild_top.shift.sdc"]

# Hardened tile, built and characterised by the tile's own flow
[[macro]]
name = "ild_tile"
lef = "build/ild_tile/pnr/results/asap7/ild_tile/base/ild_tile.lef"
gds = "build/ild_tile/pnr/results/asap7/ild_tile/base/6_final.gds"
lib = { slow = "build/ild_tile/pnr/results/asap7/ild_tile/base/ild_tile_slow.lib", typical = "build/ild_tile/pnr/results/asap7/ild_tile/base/ild_tile_typical.lib", fast = "build/ild_tile/pnr/results/asap7/ild_tile/base/ild_tile_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out to 0"

# Unread inputs
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]",
  "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]",
  "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]",
  "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "CONTROL is the only writable register and holds two bits, so the register port keeps reg_wdata[1:0] alone"

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*"]
reason = "the request level, which the core samples through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge*"]
reason = "the acknowledge level, which the register port samples through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write*", "u_reg_port.address*"]
reason = "request fields from the reg_* inputs, held from before the request level rises until the acknowledge is seen, and used by the core only once its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "read data, held from the acknowledge's rise until the core sees the request level fall, also through a core reset, and taken by the register port only on its synchronized acknowledge"

# Resets
# Both resets are synchronous to their own clock and timed as ports, and every register takes them
# through its data logic, so no synchronizer chain belongs to them and the reset scheme does not apply.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "synchronous reset of the core domain, released on a clk edge by the core's reset controller and timed as an input of clk (610 ps)"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
modes = ["func"]
reason = "synchronous reset of the register port, released on a reg_clk edge by the register master and timed as an input of reg_clk (4 ns)"

[[crossing]]
scheme = "static"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "both resets are held released by case analysis while the chains shift"

# Port budgets of our own

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_R"

# The core's reset controller sits with the back end, as far away as the retirement logic that sends
# flush, so rst_n takes flush's 610 ps.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"

# Scan ports, in both modes: the chip's test routing from the tester's pins and the test controller
# takes half of the cycle of the chain's clock (5 ns when shifting at 10 ns), and the block the other
# half. In the functional mode scan_en is held at 0 and scan_in and scan_out only need to be safe, so
# the same half of the period (556 ps on clk, 5 ns on reg_clk) is enough.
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

# Power from the bump array over the block, written from the top's DEF by
# tclsh signoff/power_sources.tcl DEF (run it again whenever the die or the grid changes)
# Bump feed points (generated)
[power.sources]
VDD = [
  ["M9", 29.540, 17.000],
  ["M9", 29.540, 25.000],
  ["M9", 29.540, 33.000],
  ["M9", 21.540, 17.000],
  ["M9", 21.540, 25.000],
  ["M9", 21.540, 33.000],
  ["M9", 133.540, 17.000],
  ["M9", 133.540, 25.000],
  ["M9", 133.540, 33.000],
  ["M9", 125.540, 17.000],
  ["M9", 125.540, 25.000],
  ["M9", 125.540, 33.000],
  ["M9", 117.540, 17.000],
  ["M9", 117.540, 25.000],
  ["M9", 117.540, 33.000],
  ["M9", 229.540, 17.000],
  ["M9", 229.540, 25.000],
  ["M9", 229.540, 33.000],
  ["M9", 221.540, 17.000],
  ["M9", 221.540, 25.000],
  ["M9", 221.540, 33.000],
  ["M9", 333.540, 17.000],
  ["M9", 333.540, 25.000],
  ["M9", 333.540, 33.000],
  ["M9", 325.540, 17.000],
  ["M9", 325.540, 25.000],
  ["M9", 325.540, 33.000],
  ["M9", 317.540, 17.000],
  ["M9", 317.540, 25.000],
  ["M9", 317.540, 33.000],
  ["M9", 429.540, 17.000],
  ["M9", 429.540, 25.000],
  ["M9", 429.540, 33.000],
  ["M9", 421.540, 17.000],
  ["M9", 421.540, 25.000],
  ["M9", 421.540, 33.000],
]
VSS = [
  ["M9", 81.540, 17.000],
  ["M9", 81.540, 25.000],
  ["M9", 81.540, 33.000],
  ["M9", 73.540, 17.000],
  ["M9", 73.540, 25.000],
  ["M9", 73.540, 33.000],
  ["M9", 65.670, 17.000],
  ["M9", 65.670, 25.000],
  ["M9", 65.670, 33.000],
  ["M9", 184.870, 17.000],
  ["M9", 184.870, 25.000],
  ["M9", 184.870, 33.000],
  ["M9", 177.540, 17.000],
  ["M9", 177.540, 25.000],
  ["M9", 177.540, 33.000],
  ["M9", 169.540, 17.000],
  ["M9", 169.540, 25.000],
  ["M9", 169.540, 33.000],
  ["M9", 281.540, 17.000],
  ["M9", 281.540, 25.000],
  ["M9", 281.540, 33.000],
  ["M9", 273.540, 17.000],
  ["M9", 273.540, 25.000],
  ["M9", 273.540, 33.000],
  ["M9", 265.670, 17.000],
  ["M9", 265.670, 25.000],
  ["M9", 265.670, 33.000],
  ["M9", 384.870, 17.000],
  ["M9", 384.870, 25.000],
  ["M9", 384.870, 33.000],
  ["M9", 377.540, 17.000],
  ["M9", 377.540, 25.000],
  ["M9", 377.540, 33.000],
  ["M9", 369.540, 17.000],
  ["M9", 369.540, 25.000],
  ["M9", 369.540, 33.000],
]
# End of bump feed points
