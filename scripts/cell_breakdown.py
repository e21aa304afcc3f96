#!/usr/bin/env python3
"""Break the top's placed cells down by kind and by place, against its synthesized netlist.

    cell_breakdown.py --def 6_final.odb.def --netlist ild_top.v --tile-netlist 6_final.v --tile-lef ild_tile.lef
                      [--logs DIR] [--hold]

A cell keeps its synthesized name through the layout, so every name that the netlist does not hold was
added by the layout flow, and its prefix says which step added it. Channels stand for the rows between
the tiles and at both ends. The tile's netlist gives the tile's outputs that a tie cell drives, and the
cells on the top's nets from those pins are counted apart. With --hold, every hold buffer is put in the class of
the path that it sits on, found by following buffers to the cells at both ends, and counted by place.
Exits 1 where a cell's kind cannot be told, and 2 when an input cannot be read.
"""

import argparse
import collections
import re
import sys
from pathlib import Path

import def_layout

# Prefix of an added cell's name, and its kind
ADDED = [
    ("input", "port buffer"),
    ("output", "port buffer"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("hold", "hold repair"),
    ("rebuffer", "setup repair"),
    ("split", "setup repair"),
    ("remap", "setup repair"),
    ("clone", "setup repair"),
    ("load_slew", "slew and load repair"),
    ("wire", "slew and load repair"),
    ("max_length", "slew and load repair"),
    ("scan_enable_buffer", "scan"),
    ("scan_out_buffer", "scan"),
    ("port_buffer", "port buffer"),
]
NOT_COUNTED = [("FILLER", "fill"), ("TAP_TAPCELL_ROW", "tap"), ("PHY_EDGE_ROW", "end cap")]
KINDS = ["synthesis", "setup repair", "hold repair", "slew and load repair", "port buffer", "clock tree", "scan",
         "tie"]
PLACES = ["band", "strip", "channels"]
HOLD_CLASSES = ["scan chains", "output lanes, register to register", "tile outputs into the band",
                "input ports into tiles", "input ports into the band", "band into tiles", "band, register to register",
                "band to output ports", "clock gate enables", "other"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
REGISTERS = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")
# Deep enough for the selects in front of the lanes, short of the wide decoders
CONE_DEPTH = 4


class CannotRun(Exception):
    pass


def synthesized_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.rstrip())
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise CannotRun(f"{path} holds no cell")
    return cells


def tied_outputs(path):
    """Output ports of the tile that a tie cell drives, by port bit."""
    text = Path(path).read_text()
    ties = re.findall(r"\bTIE(HI|LO)x\w+\s+\S+\s*\(\s*\.[HL]\(\s*(\S+?)\s*\)\s*\)", text)
    if "TIE" in text and not ties:
        raise CannotRun(f"the tie cells of {path} could not be read")
    return {port: level for level, port in ties}


def kind_of(name, master, synthesized):
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    for prefix, kind in NOT_COUNTED:
        if name.startswith(prefix):
            return kind
    if name in synthesized:
        return "synthesis"
    for prefix, kind in ADDED:
        if re.match(re.escape(prefix) + r"[_\d]", name):
            return kind
    return None


def lane(name):
    match = re.match(r"(u_output\.g_lane\[\d+\])\.", name)
    return match.group(1) if match else None


def hold_classes(layout, tile, tile_outputs, kind_of_cell):
    """Class of the path that each hold buffer sits on, by buffer name."""
    driver = {}
    readers = collections.defaultdict(list)
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            cell = layout.cells.get(owner)
            if cell is None:
                continue
            is_output = pin in tile_outputs if cell.master == tile else pin in OUTPUT_PINS
            if is_output:
                driver[net] = (owner, pin)
            else:
                readers[net].append((owner, pin))
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                if net in driver:
                    readers[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
    inputs = collections.defaultdict(list)
    output_net = {}
    for net, (owner, pin) in driver.items():
        output_net[owner] = net
    for net, connections in readers.items():
        for owner, pin in connections:
            inputs[owner].append(net)

    def is_buffer(name):
        cell = layout.cells.get(name)
        return cell is not None and cell.master != tile and cell.master.startswith(("BUF", "INV", "HB"))

    def sources(net):
        """Ports, tile pins and registers that reach a net through buffers and a few levels of logic."""
        found = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, depth = pending.pop()
            if current in seen or current not in driver:
                continue
            seen.add(current)
            owner, pin = driver[current]
            if owner == "PIN":
                found.add(("port", pin))
                continue
            cell = layout.cells[owner]
            if cell.master == tile:
                found.add(("tile", owner))
            elif cell.master.startswith(REGISTERS):
                found.add(("register", owner))
            elif is_buffer(owner):
                pending.extend((net_in, depth) for net_in in inputs[owner])
            elif depth < CONE_DEPTH:
                pending.extend((net_in, depth + 1) for net_in in inputs[owner])
        return found

    def sinks(net):
        """Register, tile and port pins that a net reaches through buffers and a few levels of logic."""
        found = set()
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, depth = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in readers.get(current, []):
                cell = layout.cells.get(owner)
                if cell is None or cell.master == tile or cell.master.startswith(REGISTERS + ("ICG",)):
                    found.add((owner, pin))
                elif is_buffer(owner) and owner in output_net:
                    pending.append((output_net[owner], depth))
                elif depth < CONE_DEPTH and owner in output_net:
                    pending.append((output_net[owner], depth + 1))
        return found

    classes = {}
    for name, kind in kind_of_cell.items():
        if kind != "hold repair":
            continue
        start = name
        while inputs[start] and driver.get(inputs[start][0], ("PIN", ""))[0] != "PIN" \
                and kind_of_cell.get(driver[inputs[start][0]][0]) == "hold repair":
            start = driver[inputs[start][0]][0]
        origin = sources(inputs[start][0]) if inputs[start] else set()
        ends = sinks(output_net[name]) if name in output_net else set()
        classes[name] = hold_class(origin, ends, layout, tile)
    return classes


def hold_class(origin, ends, layout, tile):
    cells = [(owner, pin, layout.cells.get(owner)) for owner, pin in ends]
    if any(cell is not None and cell.master.startswith(REGISTERS) and pin == "SI" for owner, pin, cell in cells):
        return "scan chains"
    if any(cell is not None and cell.master.startswith("ICG") for owner, pin, cell in cells):
        return "clock gate enables"
    if any(cell is not None and cell.master == tile for owner, pin, cell in cells):
        if origin and all(kind == "port" for kind, _ in origin):
            return "input ports into tiles"
        return "band into tiles"
    registers = [owner for owner, pin, cell in cells if cell is not None and cell.master.startswith(REGISTERS)]
    if registers:
        lanes = {lane(owner) for owner in registers} - {None}
        if lanes and any(kind == "register" and lane(name) in lanes for kind, name in origin):
            return "output lanes, register to register"
        if any(kind == "tile" for kind, _ in origin):
            return "tile outputs into the band"
        if origin and all(kind == "port" for kind, _ in origin):
            return "input ports into the band"
        return "band, register to register"
    if any(owner == "PIN" for owner, pin, cell in cells):
        return "band to output ports"
    return "other"


def log_counts(folder):
    """What the flow's logs say it inserted, for comparison."""
    patterns = {
        "port buffer": r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers",
        "hold repair": r"RSZ-0032\] Inserted (\d+) hold buffers",
        "clock tree": r"CTS-0018\]\s+Created (\d+) clock buffers",
        "scan": r"FLW-0914\] Scan enable level \d+: (\d+) buffers",
        "setup repair": r"RSZ-0040\] Inserted (\d+) buffers",
        "slew and load repair": r"RSZ-0038\] Inserted (\d+) buffers",
        "removed": r"RSZ-00(?:26|59)\] Removed (\d+) buffers",
    }
    counts = collections.Counter()
    for log in sorted(Path(folder).glob("*.log")):
        text = log.read_text(errors="replace")
        for kind, pattern in patterns.items():
            counts[kind] += sum(int(number) for number in re.findall(pattern, text))
    return counts


def table(title, rows, columns):
    width = max([len(title)] + [len(row[0]) for row in rows])
    print(f"{title:<{width}}  " + "  ".join(f"{column:>9}" for column in columns))
    for row in rows:
        print(f"{row[0]:<{width}}  " + "  ".join(f"{value:>9,}" if isinstance(value, int) else f"{value:>9}"
                                                   for value in row[1:]))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="the top's synthesized netlist")
    parser.add_argument("--tile-netlist", required=True, help="the tile's netlist as laid out, with its tie cells")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, for its size")
    parser.add_argument("--tile", default="ild_tile", help="master name of the tile")
    parser.add_argument("--logs", help="the top's layout logs, whose insertion counts are shown beside the table")
    parser.add_argument("--hold", action="store_true", help="hold buffers by the class of their path and by place")
    arguments = parser.parse_args()

    try:
        for path in (arguments.def_path, arguments.netlist, arguments.tile_netlist, arguments.tile_lef):
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        synthesized = synthesized_cells(arguments.netlist)
        tied = tied_outputs(arguments.tile_netlist)
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(arguments.tile_lef).read_text())
        if not size:
            raise CannotRun(f"{arguments.tile_lef} gives no SIZE")
        tile_width, tile_height = float(size.group(1)), float(size.group(2))
        tile_outputs = def_layout.read_lef_pins([arguments.tile_lef])[0].get(arguments.tile, set())
        if arguments.hold and not tile_outputs:
            raise CannotRun(f"{arguments.tile_lef} gives no output pin of {arguments.tile}")
        layout = def_layout.read(arguments.def_path)
        tiles = sorted((cell for cell in layout.cells.values() if cell.master == arguments.tile),
                       key=lambda cell: cell.x)
        if not tiles:
            raise CannotRun(f"{arguments.def_path} places no {arguments.tile}")
    except (CannotRun, OSError, ValueError) as reason:
        print(f"cell breakdown: cannot run: {reason}")
        return 2

    # Tile columns reach to the middle of each channel, and the end margins belong to the end columns
    bottom = min(tile.y for tile in tiles)
    top = bottom + tile_height
    edges = [(tiles[index].x + tile_width + tiles[index + 1].x) / 2 for index in range(len(tiles) - 1)]

    def place(cell):
        if cell.y < bottom:
            return "band"
        if cell.y >= top:
            return "strip"
        return "channels"

    def column(cell):
        return sum(1 for edge in edges if cell.x >= edge)

    # Kinds
    by_kind = collections.Counter()
    by_place = collections.defaultdict(collections.Counter)
    by_column = collections.defaultdict(collections.Counter)
    excluded = collections.Counter()
    unknown = []
    kind_of_cell = {}
    for name, cell in layout.cells.items():
        if cell.master == arguments.tile:
            continue
        kind = kind_of(name, cell.master, synthesized)
        kind_of_cell[name] = kind
        if kind is None:
            unknown.append(name)
            continue
        if kind in ("fill", "tap", "end cap"):
            excluded[kind] += 1
            continue
        by_kind[kind] += 1
        by_place[kind][place(cell)] += 1
        by_column[kind][column(cell)] += 1
    own_synthesized = sum(1 for master in synthesized.values() if master != arguments.tile)
    removed = sum(1 for name, master in synthesized.items()
                  if master != arguments.tile and name not in layout.cells)

    placed = sum(by_kind.values())
    print(f"cell breakdown of {arguments.def_path}")
    print(f"  {own_synthesized:,} cells at synthesis, {placed:,} placed without the tiles; "
          f"{by_kind['synthesis']:,} of the synthesized cells remain and {removed:,} were taken out by repair; "
          f"not counted: " + ", ".join(f"{excluded[kind]:,} {kind}" for kind in ("fill", "tap", "end cap")))
    print()

    logs = log_counts(arguments.logs) if arguments.logs else None
    rows = []
    for kind in KINDS:
        row = [kind, by_kind[kind]] + [by_place[kind][where] for where in PLACES]
        if logs is not None:
            row.append(logs[kind] if kind in logs else "-")
        rows.append(row)
    added = [sum(by_kind[kind] for kind in KINDS[1:])] + [sum(by_place[kind][where] for kind in KINDS[1:])
                                                          for where in PLACES]
    rows.append(["added by the layout", *added] + (["-"] if logs is not None else []))
    table("kind", rows, ["cells", *PLACES] + (["inserted"] if logs is not None else []))
    if logs is not None:
        print(f"  inserted: as the logs count them, before {logs['removed']:,} buffers were removed again by repair")
        print()

    # Added cells by tile column
    columns = [f"tile {index}" for index in range(len(tiles))]
    rows = [[kind] + [by_column[kind][index] for index in range(len(tiles))] for kind in KINDS[1:]]
    table("added, by column", rows, columns)

    # Cells on the nets from the tile's tied outputs
    outputs = {net: owner_pin for net, connections in layout.nets.items()
               for owner_pin in connections if layout.cells.get(owner_pin[0]) is not None
               and layout.cells[owner_pin[0]].master == arguments.tile
               and owner_pin[1] in tied}
    driven_by = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner in layout.cells and pin in ("Y", "H", "L") and layout.cells[owner].master != arguments.tile:
                driven_by[owner] = net

    # Buffers are followed to the cells that read the value
    print("nets from the tile's tied outputs")
    rows = []
    for group in sorted({pin.split("[")[0] for _, pin in outputs.values()}):
        buffers = collections.Counter()
        readers = collections.defaultdict(set)
        nets = [net for net, (_, pin) in outputs.items() if pin.split("[")[0] == group]
        for net in nets:
            pending = [net]
            seen = set()
            while pending:
                current = pending.pop()
                for owner, owner_pin in layout.nets.get(current, []):
                    if owner not in layout.cells or owner in seen or driven_by.get(owner) == current:
                        continue
                    seen.add(owner)
                    cell = layout.cells[owner]
                    kind = kind_of_cell.get(owner)
                    if cell.master == arguments.tile:
                        continue
                    if kind != "synthesis" and cell.master.startswith(("BUF", "INV", "HB")) and owner in driven_by:
                        buffers[kind] += 1
                        pending.append(driven_by[owner])
                    else:
                        readers[kind].add(owner)
        read = sum(1 for net in nets if any(owner in layout.cells and layout.cells[owner].master != arguments.tile
                                            for owner, _ in layout.nets[net]))
        rows.append([group, len(nets), read, sum(buffers.values()), len(readers["synthesis"]),
                     sum(len(cells) for kind, cells in readers.items() if kind != "synthesis")])
        details = [f"{count} {kind} buffers" for kind, count in buffers.most_common()]
        details += [f"{len(cells)} {kind} cells reading" for kind, cells in readers.items() if kind != "synthesis"]
        if details:
            print(f"  {group}: " + ", ".join(details))
    table("tile output", rows, ["nets", "read", "buffers", "synth", "added"])

    if arguments.hold:
        classes = hold_classes(layout, arguments.tile, tile_outputs, kind_of_cell)
        by_class = collections.Counter(classes.values())
        class_place = collections.defaultdict(collections.Counter)
        class_column = collections.defaultdict(collections.Counter)
        for name, group in classes.items():
            class_place[group][place(layout.cells[name])] += 1
            class_column[group][column(layout.cells[name])] += 1
        shown = [group for group in HOLD_CLASSES if by_class[group]]
        rows = [[group, by_class[group]] + [class_place[group][where] for where in PLACES] for group in shown]
        rows.append(["hold buffers", sum(by_class.values())] + [by_place["hold repair"][where] for where in PLACES])
        table("hold buffers, by path", rows, ["cells", *PLACES])
        rows = [[group] + [class_column[group][index] for index in range(len(tiles))] for group in shown]
        table("hold buffers, by column", rows, columns)

    if unknown:
        print(f"cell breakdown: FAIL: {len(unknown)} cells of no known kind, such as " + ", ".join(unknown[:5]))
        return 1
    print("cell breakdown: every cell has its kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
