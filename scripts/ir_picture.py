#!/usr/bin/env python3
"""Picture of one level's static IR drop on both supply nets, and a list of its worst spots.

    ir_picture.py --def LEVEL.def --lef TECH.lef --lef CELLS.lef ... --volts 0.7 --limit-pct 2.125
                  [--sources CONFIG] [--power CELLS] [--spots 5] --png OUT.png PREFIX.VDD.csv PREFIX.VSS.csv

The voltage files are those of scripts/ir_map.tcl. A spot is the worst point that lies more than --radius
from every worse spot, fill, tap and end cells aside since they draw nothing. For each, the cell at the
worst point is named with the net that it drives, where that net comes from through buffers and where it
goes, and the power drawn within --near of the point. Colour runs from blue (no drop) through green to red
at --limit-pct, and white is over it. A hard block is drawn flat in the colour of its own pin. Feed points
are white crosses and spots black rings.
"""

import argparse
import csv
import math
import re
import shutil
import struct
import subprocess
import sys
import zlib
from collections import Counter
from pathlib import Path

import def_layout
from cell_breakdown import ADDED, NOT_COUNTED

HEADER = 22
FOOTER = 50
BACKGROUND = (48, 48, 48)


class CannotRun(Exception):
    pass


def colour(fraction):
    if fraction > 1:
        return (255, 255, 255)
    if fraction < 0.5:
        mix = fraction / 0.5
        return (0, round(255 * mix), round(255 * (1 - mix)))
    mix = (fraction - 0.5) / 0.5
    return (round(255 * mix), round(255 * (1 - mix)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def read_drops(path, volts):
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]),
                           def_layout.unescape(row["Instance"])))
    if not points:
        raise CannotRun(f"{path} holds no voltage")
    ground = all(voltage < volts / 2 for _, _, voltage, _ in points)
    return [(x, y, voltage if ground else volts - voltage, name) for x, y, voltage, name in points]


def read_sources(path):
    """Feed points of each net from the [power.sources] table of a sign-off configuration."""
    sources = {}
    net = None
    inside = False
    for line in Path(path).read_text().splitlines():
        if re.match(r"^\s*\[power\.sources\]", line):
            inside = True
        elif inside and re.match(r"^\s*\[\s*[a-z]", line):
            inside = False
        elif inside:
            match = re.match(r"^\s*(\w+)\s*=", line)
            if match:
                net = match.group(1)
            for x, y in re.findall(r'\[\s*"\w+"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', line):
                sources.setdefault(net, []).append((float(x), float(y)))
    if not sources:
        raise CannotRun(f"{path} has no [power.sources] table")
    return sources


def read_power(path):
    power = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5:
            try:
                power[def_layout.unescape(words[4])] = float(words[3])
            except ValueError:
                pass
    if not power:
        raise CannotRun(f"{path} holds no cell")
    return power


def kind_of(name, master, block):
    if master == block:
        return "hard block"
    for prefix, kind in NOT_COUNTED + ADDED:
        if re.match(re.escape(prefix) + r"[_\d]", name):
            return kind
    if master.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "synthesized"


def is_buffer(master):
    return master.startswith(("BUF", "INV", "CKINV", "HB"))


def trace(layout, driver, reads, output_net, net, upstream):
    """Follow a net through buffers and inverters to its source (upstream) or its first loads."""
    stages = 0
    seen = set()
    while stages < 50:
        if upstream:
            source = driver.get(net)
            if source is None:
                return "no driver", stages
            owner, pin = source
            if owner == "PIN":
                return pin, stages
            cell = layout.cells[owner]
            if not is_buffer(cell.master) or not reads.get(owner):
                return f"{owner}/{pin}", stages
            net = reads[owner][0]
        else:
            loads = [(owner, pin) for owner, pin in layout.nets.get(net, []) if driver.get(net) != (owner, pin)]
            if len(loads) != 1 or loads[0][0] == "PIN":
                return ", ".join(pin if owner == "PIN" else f"{owner}/{pin}" for owner, pin in loads[:2]) \
                    + (f" and {len(loads) - 2} more" if len(loads) > 2 else ""), stages
            owner, pin = loads[0]
            cell = layout.cells.get(owner)
            if cell is None or not is_buffer(cell.master) or owner in seen:
                return f"{owner}/{pin}", stages
            seen.add(owner)
            net = output_net.get(owner)
            if net is None:
                return f"{owner}/{pin}", stages
        stages += 1
    return net, stages


def spots(drops, count, radius, skip):
    found = []
    for point in sorted(drops, key=lambda point: -point[2]):
        if point[3] in skip:
            continue
        if all(math.hypot(point[0] - x, point[1] - y) > radius for x, y, _, _ in found):
            found.append(point)
            if len(found) == count:
                break
    return found


def draw(layout, blocks, drops, sources, marks, limit_pct, volts, scale):
    left, bottom, right, top = layout.die
    width = int(math.ceil((right - left) * scale))
    height = int(math.ceil((top - bottom) * scale))
    limit = volts * limit_pct / 100
    grid = [None] * (width * height)

    def pixel(x, y):
        column = min(width - 1, max(0, int((x - left) * scale)))
        row = min(height - 1, max(0, int((top - y) * scale)))
        return row * width + column

    block_drop = {}
    for x, y, drop, name in drops:
        if name in blocks:
            block_drop[name] = max(block_drop.get(name, 0.0), drop)
            continue
        index = pixel(x, y)
        if grid[index] is None or drop > grid[index]:
            grid[index] = drop

    # Spread each value to its empty neighbours, so that the rows read as areas
    for _ in range(max(2, int(scale))):
        spread = grid[:]
        for index, value in enumerate(grid):
            if value is not None:
                continue
            row, column = divmod(index, width)
            around = [grid[other] for other in (index - 1 if column else -1, index + 1 if column < width - 1 else -1,
                                                index - width, index + width)
                      if 0 <= other < len(grid) and grid[other] is not None]
            if around:
                spread[index] = max(around)
        grid = spread

    pixels = [colour(value / limit) if value is not None else BACKGROUND for value in grid]
    for name, cell in blocks.items():
        block_width, block_height = cell.size
        first = pixel(cell.x, cell.y + block_height)
        last = pixel(cell.x + block_width, cell.y)
        row0, column0 = divmod(first, width)
        row1, column1 = divmod(last, width)
        fill = colour(block_drop.get(name, 0.0) / limit)
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                edge = row in (row0, row1) or column in (column0, column1)
                pixels[row * width + column] = (20, 20, 20) if edge else fill

    for x, y in sources:
        index = pixel(x, y)
        row, column = divmod(index, width)
        for offset in range(-3, 4):
            for other in ((row + offset) * width + column, row * width + column + offset):
                if 0 <= other < len(pixels):
                    pixels[other] = (255, 255, 255)
    for x, y, _, _ in marks:
        index = pixel(x, y)
        row, column = divmod(index, width)
        for step in range(64):
            angle = 2 * math.pi * step / 64
            for ring in (6, 7):
                other_row = row + int(round(ring * math.sin(angle)))
                other_column = column + int(round(ring * math.cos(angle)))
                if 0 <= other_row < height and 0 <= other_column < width:
                    pixels[other_row * width + other_column] = (0, 0, 0)
    return width, height, pixels


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True, help="drop drawn in red, in percent of --volts")
    parser.add_argument("--sources", help="a sign-off configuration with [power.sources]")
    parser.add_argument("--power", help="the timer's report of each cell's power")
    parser.add_argument("--block", default="ild_tile", help="master of the hard blocks")
    parser.add_argument("--title", default="", help="text ahead of each panel's figures")
    parser.add_argument("--spots", type=int, default=5)
    parser.add_argument("--radius", type=float, default=10.0, help="least distance between two spots, um")
    parser.add_argument("--near", type=float, default=5.0, help="radius of the power summed at a spot, um")
    parser.add_argument("--scale", type=float, default=0.0, help="pixels per um (default: 1,100 pixels across)")
    parser.add_argument("--png", required=True)
    parser.add_argument("voltages", nargs=2, help="PREFIX.VDD.csv PREFIX.VSS.csv")
    arguments = parser.parse_args()

    try:
        for path in [arguments.def_path, *arguments.lef, *arguments.voltages] + \
                [path for path in (arguments.sources, arguments.power) if path]:
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        if not shutil.which("convert"):
            raise CannotRun("ImageMagick's convert is not installed")
        layout = def_layout.read(arguments.def_path)
        outputs, sizes = def_layout.read_lef_pins(arguments.lef)
        missing = {cell.master for cell in layout.cells.values()} - set(outputs)
        if missing:
            raise CannotRun(f"no LEF gives {', '.join(sorted(missing)[:3])}")
        driver, reads = def_layout.connectivity(layout, outputs)
        output_net = {owner: net for net, (owner, _) in driver.items()}
        filler = {name for name, cell in layout.cells.items()
                  if kind_of(name, cell.master, arguments.block) in ("fill", "tap", "end cap")}
        sources = read_sources(arguments.sources) if arguments.sources else {}
        power = read_power(arguments.power) if arguments.power else {}
        blocks = {}
        for name, cell in layout.cells.items():
            if cell.master == arguments.block:
                cell.size = sizes[cell.master]
                blocks[name] = cell
        nets = []
        for path in arguments.voltages:
            net = Path(path).suffixes[-2].lstrip(".")
            nets.append((net, read_drops(path, arguments.volts)))
    except (CannotRun, OSError, KeyError, ValueError) as reason:
        print(f"ir picture: cannot run: {reason}")
        return 2

    scale = arguments.scale or 1100 / (layout.die[2] - layout.die[0])
    panels = []
    labels = []
    for net, drops in nets:
        marks = spots(drops, arguments.spots, arguments.radius, filler)
        worst = marks[0]
        print(f"{net}: worst {1e3 * worst[2]:.2f} mV ({100 * worst[2] / arguments.volts:.3f}%); spots, worst first")
        for rank, (x, y, drop, name) in enumerate(marks, 1):
            cell = layout.cells.get(name)
            master = cell.master if cell else "?"
            feed = min((math.hypot(x - a, y - b) for a, b in sources.get(net, [])), default=None)
            print(f"  {rank}. {1e3 * drop:5.2f} mV ({100 * drop / arguments.volts:.3f}%) at ({x:.1f}, {y:.1f}) um, "
                  + (f"{feed:.1f} um from the nearest {net} feed point, " if feed is not None else "")
                  + f"{name} ({master}, "
                  f"{kind_of(name, master, arguments.block)}"
                  + (f", {1e6 * power.get(name, 0.0):.1f} uW" if power else "") + ")")
            net_out = output_net.get(name)
            if net_out and cell and cell.master != arguments.block:
                source, before = trace(layout, driver, reads, output_net, net_out, True)
                sink, after = trace(layout, driver, reads, output_net, net_out, False)
                print(f"     drives {net_out}" + (f", buffer {before} after {source}," if before else "")
                      + f" to {sink}" + (f" through {after} more buffer{'s' if after > 1 else ''}" if after else ""))
            if power and cell and cell.master != arguments.block:
                near = Counter()
                count = Counter()
                for other, other_cell in layout.cells.items():
                    if other_cell.master == arguments.block or other not in power:
                        continue
                    if math.hypot(other_cell.x - x, other_cell.y - y) <= arguments.near:
                        kind = kind_of(other, other_cell.master, arguments.block)
                        near[kind] += power[other]
                        count[kind] += 1
                print(f"     within {arguments.near:g} um: {1e6 * sum(near.values()):.0f} uW, "
                      + ", ".join(f"{kind} {1e6 * watts:.0f} uW ({count[kind]})" for kind, watts in near.most_common()))
        width, height, pixels = draw(layout, blocks, drops, sources.get(net, []), marks, arguments.limit_pct,
                                     arguments.volts, scale)
        panels.append(pixels)
        labels.append(f"{arguments.title}{net}: worst {100 * worst[2] / arguments.volts:.2f}% at "
                      f"({worst[0]:.0f}, {worst[1]:.0f}) um")

    # Panels one above the other, each under its title, and the colour scale at the foot
    canvas = []
    for pixels in panels:
        canvas += [(255, 255, 255)] * (width * HEADER)
        canvas += pixels
    canvas += [(255, 255, 255)] * (width * FOOTER)
    total = len(canvas) // width
    bar_left, bar_right = 10, min(width - 10, 310)
    for row in range(total - FOOTER + 4, total - FOOTER + 16):
        for column in range(bar_left, bar_right):
            canvas[row * width + column] = colour(1.1 * (column - bar_left) / (bar_right - bar_left - 1))
    write_png(arguments.png, width, total, canvas)

    text = []
    for index, label in enumerate(labels):
        text += ["-annotate", f"+6+{index * (HEADER + height) + 16}", label]
    text += ["-annotate", f"+{bar_left}+{total - FOOTER + 30}", "0",
             "-annotate", f"+{bar_left + int((bar_right - bar_left) / 1.1) - 20}+{total - FOOTER + 30}",
             f"{arguments.limit_pct:g}%",
             "-annotate", f"+{bar_left}+{total - 4}",
             f"drop in percent of {arguments.volts:g} V, white over {arguments.limit_pct:g}%"
             + (", crosses at the feed points" if sources else "") + ", rings at the worst spots"]
    size = "13" if width >= 600 else "11"
    comment = "drawn by scripts/ir_picture.py from " + " and ".join(Path(path).name for path in arguments.voltages)
    result = subprocess.run(["convert", arguments.png, "-font", "DejaVu-Sans", "-pointsize", size, "-fill", "black",
                             *text, "-colors", "64", "-set", "comment", comment, arguments.png],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"ir picture: cannot run: convert failed: {result.stderr.strip()}")
        return 2
    print(f"picture {arguments.png}, {Path(arguments.png).stat().st_size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
