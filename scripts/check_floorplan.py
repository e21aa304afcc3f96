#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets.

    check_floorplan.py tile|top --def PLACED.def --config flow/LEVEL/config.mk --lef FILE...

Every LEF that the DEF uses must be given (technology, cells and, at the top, the tile).
Exits 1 on any miss, and 2 when the check cannot run.
"""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0
RATIO = 7.0
RATIO_TOLERANCE = 0.5
CHANNEL_MAX = 10.0
# The band is sized from its horizontal wires (flow/outline.tcl); routing the top took it to 15.4 um
BAND_RANGE = (12.0, 16.0)
STRIP_RANGE = (2.0, 4.0)
CHAIN_MAX = 700
SCAN_ENABLE_FANOUT_MAX = 32
LAYERS = {"tile": ("M2", "M6", "M6"), "top": ("M2", "M7", "M9")}
CHAINS = {"tile": {"clk": range(0, 4)}, "top": {"clk": range(32, 40), "reg_clk": range(40, 41)}}
TILES = 8

# Top scan chains of tiles 4 to 7 and of the band's eastern columns
EAST_CHAINS = set(range(16, 32)) | set(range(36, 40))

misses = []


def report(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        misses.append(name)


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.direction = defaultdict(dict)
        self.row_height = None
        for path in paths:
            macro = pin = None
            site = False
            with open(path) as lef:
                for line in lef:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "SITE" and macro is None:
                        site = True
                    elif site and words[0] == "SIZE":
                        self.row_height = float(words[3])
                        site = False
                    elif words[0] == "MACRO":
                        macro = words[1]
                    elif macro and words[0] == "SIZE":
                        self.size[macro] = (float(words[1]), float(words[3]))
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                    elif macro and pin and words[0] == "DIRECTION":
                        self.direction[macro][pin] = words[1]
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.rows = []
        with open(path) as source:
            text = source.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [float(value) / self.units for value in box.groups()]
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, across, up, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x, y, across * step_x, up))
        for item in self.statements(self.section(text, "COMPONENTS")):
            words = item.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4), placed.group(1))
            self.components[words[0]] = (words[1], location)
        for item in self.statements(self.section(text, "PINS")):
            name = item.split()[0]
            net = re.search(r"\+ NET (\S+)", item)
            layer = re.search(r"\+ LAYER (\S+)", item)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
            use = re.search(r"\+ USE (\S+)", item)
            direction = re.search(r"\+ DIRECTION (\S+)", item)
            self.pins[name] = {
                "direction": direction.group(1) if direction else "INPUT",
                "net": net.group(1) if net else None,
                "layer": layer.group(1) if layer else None,
                "xy": (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units) if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        for item in self.statements(self.section(text, "NETS")):
            name = item.split()[0]
            body = item[len(name):].split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(text):
        for item in re.split(r";\s*\n", text):
            item = item.strip()
            if item.startswith("- "):
                yield item[2:]


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def side(design, xy):
    x, y = xy
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def bus_bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


class Netlist:
    """Connectivity of the placed design, with pin directions from the LEF."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net, terminals in design.nets.items():
            for terminal in terminals:
                self.net_of[terminal] = net

    def master(self, inst):
        return self.design.components[inst][0]

    def direction(self, inst, pin):
        if inst == "PIN":
            # An input port drives its net inside the design
            port = self.design.pins.get(pin, {}).get("direction", "INPUT")
            return "OUTPUT" if port == "INPUT" else "INPUT"
        return self.lef.direction.get(self.master(inst), {}).get(pin, "INPUT")

    def driver(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design.nets.get(net, []) if self.direction(inst, pin) != "OUTPUT"]

    def is_repeater(self, inst):
        return inst != "PIN" and re.match(r"(BUF|INV|HB|CKINV)", self.master(inst)) is not None

    def input_pins(self, inst):
        pins = self.lef.direction.get(self.master(inst), {})
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def output_net(self, inst):
        for pin, direction in self.lef.direction.get(self.master(inst), {}).items():
            if direction == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def clock_root(self, inst):
        """Port that clocks a register, through buffers and clock gates."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            if self.master(cell).startswith("ICG"):
                net = self.net_of.get((cell, "CLK"))
            elif self.is_repeater(cell):
                net = self.net_of.get((cell, "A"))
            else:
                return None
        return None

    def register_fanin(self, net, depth=8):
        """Registers whose outputs reach a net through logic."""
        found, seen, frontier = set(), set(), [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                source = self.driver(current)
                if source is None or source[0] == "PIN":
                    continue
                cell = source[0]
                if self.master(cell).startswith(("SDF", "DFF")):
                    found.add(cell)
                else:
                    following += [self.net_of[(cell, pin)] for pin in self.input_pins(cell) if (cell, pin) in self.net_of]
            frontier = following
        return found

    def next_in_chain(self, net):
        """Scan inputs and scan output ports that a net reaches through repeaters."""
        ends, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads(current):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        ends.append((inst, pin))
                elif pin == "SI":
                    ends.append((inst, pin))
                elif self.is_repeater(inst) and self.output_net(inst):
                    frontier.append(self.output_net(inst))
        return ends


def check_layers(level, design, settings):
    low, high, supply = LAYERS[level]
    found = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report("routing_layers", found == (low, high), f"{found[0]} to {found[1]}, target {low} to {high}")
    top_number = int(high[1:])
    above = [name for name, pin in design.pins.items()
             if pin["use"] == "SIGNAL" and pin["layer"] and int(pin["layer"].lstrip("M") or 0) > top_number]
    report("signal_pin_layers", not above, f"{len(above)} signal pins above {high}")
    supplies = {pin["layer"] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")}
    report("supply_pin_layer", supplies == {supply}, f"supply pins on {sorted(supplies) or 'none'}, target {supply}")


def check_chains(level, netlist):
    design = netlist.design
    scan_flops = {inst for inst, (master, _) in design.components.items() if master.startswith("SDFH")}
    plain = [inst for inst, (master, _) in design.components.items() if master.startswith(("DFF", "DHL", "DLL"))]
    report("scan_flops", not plain, f"{len(scan_flops)} scan flops, {len(plain)} registers without scan")
    domain = {inst: netlist.clock_root(inst) for inst in scan_flops}
    chained = set()
    for clock, bits in CHAINS[level].items():
        for bit in bits:
            name = f"scan_chain[{bit}]"
            if f"scan_in[{bit}]" not in design.pins:
                report(name, False, "no scan_in port")
                continue
            net = design.pins[f"scan_in[{bit}]"]["net"]
            chain, end = [], None
            while net is not None and len(chain) <= len(scan_flops):
                following = netlist.next_in_chain(net)
                if len(following) != 1:
                    end = f"{len(following)} successors after {len(chain)} flops"
                    break
                inst, pin = following[0]
                if inst == "PIN":
                    end = pin
                    break
                chain.append(inst)
                net = netlist.net_of.get((inst, "QN"))
            clocks = {domain.get(inst) for inst in chain}
            repeated = chained.intersection(chain)
            chained.update(chain)
            ok = end == f"scan_out[{bit}]" and clocks == {clock} and 0 < len(chain) <= CHAIN_MAX and not repeated
            last_stage = ""
            if chain:
                crossing = {domain.get(source) for source in netlist.register_fanin(netlist.net_of.get((chain[-1], "D")))}
                crossing.discard(clock)
                crossing.discard(None)
                if crossing:
                    ok = False
                    last_stage = f", ends on a register that reads {sorted(crossing)}"
            report(name, ok, f"{len(chain)} flops of {sorted(c or 'none' for c in clocks)} to {end}{last_stage}")
    missing = scan_flops - chained
    report("scan_flops_chained", not missing, f"{len(missing)} scan flops in no chain")


def check_scan_enable(netlist):
    design = netlist.design
    net = design.pins.get("scan_en", {}).get("net")
    reached, widest, frontier = 0, 0, [net]
    while frontier:
        current = frontier.pop()
        loads = netlist.loads(current)
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if inst != "PIN" and netlist.is_repeater(inst):
                frontier.append(netlist.output_net(inst))
            else:
                reached += 1
    enables = sum(1 for inst, pin in netlist.net_of if pin == "SE")
    report("scan_enable_tree", reached >= enables and widest <= SCAN_ENABLE_FANOUT_MAX,
           f"{reached} sinks of {enables} SE pins, widest net {widest} loads (at most {SCAN_ENABLE_FANOUT_MAX})")


def expect_side(level, name):
    bus, bit = bus_bit(name)
    if level == "tile":
        if bus == "fetch_data":
            return "north"
        if bus in ("la_in", "la_valid_in", "np_in"):
            return "east"
        if bus in ("la_out", "la_valid_out", "np_out"):
            return "west"
        return "south"
    if bus.startswith("fetch_"):
        return "north"
    if bus.startswith("dec_") or bus == "clk":
        return "south"
    if bus in ("scan_in", "scan_out") and bit in EAST_CHAINS:
        return "east"
    return "west"


def check_pin_sides(level, design):
    wrong = [name for name, pin in design.pins.items()
             if pin["use"] == "SIGNAL" and pin["xy"] and side(design, pin["xy"]) != expect_side(level, name)]
    unplaced = [name for name, pin in design.pins.items() if pin["use"] == "SIGNAL" and not pin["xy"]]
    report("pin_sides", not wrong and not unplaced,
           f"{len(wrong)} on the wrong edge{' such as ' + ', '.join(wrong[:3]) if wrong else ''}, {len(unplaced)} unplaced")


def mark_lane(bit):
    """Entry of a varying mark: entry e holds bits e(15-e)/2 up to 7-e of them."""
    entry = 0
    while bit >= (entry + 1) * (14 - entry) // 2:
        entry += 1
    return entry


def lane_misses(design, buses, lanes, slack=0.5):
    """Pins of entry or byte j that lie outside lane j, given as (x from, x to)."""
    wrong = []
    for bus, width in buses:
        for name, pin in design.pins.items():
            found, bit = bus_bit(name)
            if found == bus and pin["xy"]:
                low, high = lanes[width(bit) if callable(width) else bit // width]
                if not low - slack <= pin["xy"][0] <= high + slack:
                    wrong.append(name)
    return wrong


def check_tile(design, lef):
    x0, y0, x1, y1 = design.die
    width = x1 - x0
    xs = [row[0] for row in design.rows] + [row[0] + row[2] for row in design.rows]
    ys = [row[1] for row in design.rows]
    core = (max(xs) - min(xs)) / design.units * ((max(ys) - min(ys)) / design.units + lef.row_height)
    area = 0.0
    for master, location in design.components.values():
        if master in lef.size and location:
            w, h = lef.size[master]
            area += w * h
    utilization = 100.0 * area / core
    report("tile_utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of {core:.0f} um2, target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}")

    lane = width / 8
    lanes = [(j * lane, (j + 1) * lane) for j in range(8)]
    wrong = lane_misses(design, [("fetch_data", 8)], lanes)
    report("fetch_lanes", not wrong, f"{len(wrong)} fetch bytes outside their lane")
    middle = width / 2
    gap = 1.5
    squeezed = [(j * (middle - gap) / 4, (j + 1) * (middle - gap) / 4) for j in range(4)]
    squeezed += [(middle + gap + j * (middle - gap) / 4, middle + gap + (j + 1) * (middle - gap) / 4) for j in range(4)]
    results = [("res4_exit", 5), ("res5_marks", mark_lane), ("res5_exit", 5), ("res6_marks", mark_lane),
               ("res6_exit", 5), ("res6_predecode", 4), ("res6_long", 1), ("res6_data", 8)]
    wrong = lane_misses(design, results, squeezed)
    report("result_lanes", not wrong, f"{len(wrong)} result pins outside their lane")
    clk = design.pins.get("clk", {}).get("xy")
    report("clock_pin", clk is not None and abs(clk[0] - middle) <= 0.5 and side(design, clk) == "south",
           f"clk at {clk}, middle of the south edge at x {middle:.2f}")
    skewed = []
    for into, out in (("la_in", "la_out"), ("la_valid_in", "la_valid_out"), ("np_in", "np_out")):
        for name, pin in design.pins.items():
            bus, bit = bus_bit(name)
            partner = design.pins.get(f"{out}[{bit}]")
            if bus == into and (not partner or not pin["xy"] or not partner["xy"]
                                or abs(pin["xy"][1] - partner["xy"][1]) > 0.05):
                skewed.append(name)
    report("lookahead_facing", not skewed, f"{len(skewed)} east inputs not level with their west outputs")


def check_top(design, lef):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    report("outline_ratio", abs(ratio - RATIO) <= RATIO_TOLERANCE,
           f"{width:.1f} x {height:.1f} um, {ratio:.2f}:1, target {RATIO:.0f} +- {RATIO_TOLERANCE}")

    tiles = []
    for k in range(TILES):
        master, location = design.components.get(f"u_tile{k}", (None, None))
        if master not in lef.size or not location:
            report(f"u_tile{k}", False, "missing or unplaced")
            continue
        tiles.append((k, location[0], location[1], location[2], location[3]) + lef.size[master])
    orientations = {tile[3] for tile in tiles}
    report("tile_orientation", orientations == {"N"} and all(tile[4] in ("FIXED", "FIRM") for tile in tiles),
           f"{len(tiles)} tiles, orientations {sorted(orientations)} (R0 is N), fixed")
    if len(tiles) != TILES:
        return
    report("tile_row", len({tile[2] for tile in tiles}) == 1, f"bottom edges at {sorted({tile[2] for tile in tiles})}")
    channels = [tiles[k + 1][1] - (tiles[k][1] + tiles[k][5]) for k in range(TILES - 1)]
    report("channels", all(0 < channel <= CHANNEL_MAX for channel in channels),
           f"{min(channels):.2f} to {max(channels):.2f} um, at most {CHANNEL_MAX:.0f}")
    tile_bottom = tiles[0][2]
    tile_top = tile_bottom + tiles[0][6]
    rows_below = [row for row in design.rows if row[1] / design.units < tile_bottom]
    rows_above = [row for row in design.rows if row[1] / design.units > tile_top]
    band = len({row[1] for row in rows_below}) * lef.row_height
    strip = len({row[1] for row in rows_above}) * lef.row_height
    report("band_height", BAND_RANGE[0] <= band <= BAND_RANGE[1], f"{band:.2f} um of rows under the tiles")
    report("strip_height", STRIP_RANGE[0] <= strip <= STRIP_RANGE[1], f"{strip:.2f} um of rows over the tiles")

    lanes = []
    for tile in tiles:
        lane = tile[5] / 8
        lanes += [(tile[1] + j * lane, tile[1] + (j + 1) * lane) for j in range(8)]
    wrong = lane_misses(design, [("fetch_data", 8)], lanes)
    report("fetch_lanes", not wrong, f"{len(wrong)} fetch bytes outside the lane of their tile")
    wrong = lane_misses(design, [("dec_data", 8), ("dec_start", 1), ("dec_end", 1), ("dec_predecode", 4)], lanes)
    report("decode_lanes", not wrong, f"{len(wrong)} decode pins outside the lane of their byte")
    tile0 = (tiles[0][1] - 0.5, tiles[0][1] + tiles[0][5] + 0.5)
    off = [name for name, pin in design.pins.items()
           if re.match(r"(fetch_(valid|ready|start|entry|addr)|dec_(valid|addr))", name)
           and pin["xy"] and not tile0[0] <= pin["xy"][0] <= tile0[1]]
    report("address_over_tile0", not off, f"{len(off)} fetch or decode control pins away from tile 0")
    middle = width / 2
    for name in ("clk", "dec_ready"):
        xy = design.pins.get(name, {}).get("xy")
        report(f"{name}_pin", xy is not None and abs(xy[0] - middle) <= 2.0 and side(design, xy) == "south",
               f"at {xy}, middle of the south edge at x {middle:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    try:
        lef = Lef(args.lef)
        design = Def(args.def_file)
        settings = read_config(args.config)
    except (OSError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        return 2
    missing = {master for master, _ in design.components.values()} - set(lef.size)
    if missing:
        print(f"FAIL inputs: no LEF for {sorted(missing)[:5]}")
        return 2

    netlist = Netlist(design, lef)
    check_layers(args.level, design, settings)
    check_pin_sides(args.level, design)
    if args.level == "tile":
        check_tile(design, lef)
    else:
        check_top(design, lef)
    check_chains(args.level, netlist)
    check_scan_enable(netlist)
    print(f"{'FAIL' if misses else 'PASS'} {args.level}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
