#!/usr/bin/env python3
"""Picture of the top's clock structure from a placed or routed DEF.

    clock_picture.py --def ild_top.def --lef CELLS.lef ... --png clock.png [--scale 3]

The tiles are grey and their clock pins black. The trunk's cells (clk_root, clk_half_K, clk_quarter_K,
clk_column_K) are red, the other clock buffers blue, the clock gates green, and each clock net above the
registers is drawn as lines from its driver to its loads: red from the trunk's cells, blue from the rest.
"""

import argparse
import shutil
import subprocess
import sys

import def_layout
from ir_picture import write_png

TRUNK = ("clk_root", "clk_half_", "clk_quarter_", "clk_column_")
GREY = (190, 190, 190)
BACKGROUND = (255, 255, 255)
BLACK = (0, 0, 0)
RED = (210, 30, 30)
BLUE = (40, 90, 210)
LIGHT_BLUE = (150, 175, 235)
GREEN = (30, 150, 60)


def is_trunk(name):
    return name.startswith(TRUNK)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        layout = def_layout.read(arguments.def_path)
        outputs, sizes = def_layout.read_lef_pins(arguments.lef)
    except OSError as error:
        print(f"clock picture: cannot run: {error}")
        return 2
    if not any(is_trunk(name) for name in layout.cells):
        print("clock picture: cannot run: the layout holds no trunk cell (clk_root, clk_column_K)")
        return 2
    driver, _ = def_layout.connectivity(layout, outputs)

    x0, y0, x1, y1 = layout.die
    width = int((x1 - x0) * arguments.scale) + 1
    height = int((y1 - y0) * arguments.scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def point(x, y):
        return int((x - x0) * arguments.scale), height - 1 - int((y - y0) * arguments.scale)

    def dot(x, y, colour, radius):
        column, row = point(x, y)
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    pixels[(row + dy) * width + column + dx] = colour

    def line(start, end, colour):
        (c0, r0), (c1, r1) = point(*start), point(*end)
        steps = max(abs(c1 - c0), abs(r1 - r0), 1)
        for step in range(steps + 1):
            column = c0 + (c1 - c0) * step // steps
            row = r0 + (r1 - r0) * step // steps
            if 0 <= column < width and 0 <= row < height:
                pixels[row * width + column] = colour

    def centre(cell):
        size = sizes.get(cell.master, (0.0, 0.0))
        return cell.x + size[0] / 2, cell.y + size[1] / 2

    # Tiles
    tiles = [cell for cell in layout.cells.values() if cell.master == "ild_tile"]
    for tile in tiles:
        size = sizes.get(tile.master)
        if not size:
            print("clock picture: cannot run: no LEF gives the tile's size")
            return 2
        (c0, r1), (c1, r0) = point(tile.x, tile.y), point(tile.x + size[0], tile.y + size[1])
        for row in range(max(r0, 0), min(r1, height - 1) + 1):
            for column in range(max(c0, 0), min(c1, width - 1) + 1):
                pixels[row * width + column] = GREY

    # Clock nets above the registers: every net whose driver is a clock buffer or a trunk cell
    clock_cells = {name for name, cell in layout.cells.items()
                   if is_trunk(name) or name.startswith("clkbuf") or name.startswith("clkload")}
    drawn = 0
    for net, connections in layout.nets.items():
        source = driver.get(net)
        if not source or source[0] not in clock_cells:
            continue
        start = centre(layout.cells[source[0]])
        loads = [layout.cells[owner] for owner, pin in connections
                 if owner in layout.cells and (owner, pin) != source]
        if not any(cell.name in clock_cells or cell.master == "ild_tile" for cell in loads):
            continue
        colour = RED if is_trunk(source[0]) else LIGHT_BLUE
        for cell in loads:
            if cell.name in clock_cells:
                line(start, centre(cell), colour)
            elif cell.master == "ild_tile":
                line(start, (tile_pin_x(cell, sizes), cell.y), colour)
        drawn += 1

    for name in clock_cells:
        cell = layout.cells[name]
        dot(*centre(cell), RED if is_trunk(name) else BLUE, 2 if is_trunk(name) else 1)
    for cell in layout.cells.values():
        if cell.master.startswith("ICG"):
            dot(*centre(cell), GREEN, 0)
    for tile in tiles:
        dot(tile_pin_x(tile, sizes), tile.y, BLACK, 2)

    write_png(arguments.png, width, height, pixels)
    if arguments.title:
        if not shutil.which("convert"):
            print("clock picture: cannot run: ImageMagick's convert is not installed")
            return 2
        result = subprocess.run(["convert", arguments.png, "-gravity", "north", "-background", "white", "-splice",
                                 "0x20", "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black", "-gravity",
                                 "northwest", "-annotate", "+6+3", arguments.title, arguments.png],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"clock picture: cannot run: convert failed: {result.stderr.strip()}")
            return 2
    trunk = sum(1 for name in clock_cells if is_trunk(name))
    print(f"clock picture: {trunk} trunk cells, {len(clock_cells) - trunk} other clock buffers, {drawn} clock nets"
          f" drawn, written to {arguments.png}")
    return 0


def tile_pin_x(tile, sizes):
    """The tile's clock pin lies at the middle of its south edge."""
    return tile.x + sizes[tile.master][0] / 2


if __name__ == "__main__":
    sys.exit(main())
