#!/usr/bin/env python3
"""Picture of revision 2's top with the ECO's cells marked, and a closer one of the area that they cover.

    eco_picture.py --def FINAL.def --lef TECH.lef --lef CELLS.lef ... --cells cells.txt --png OUT.png
                   [--close OUT_CLOSE.png]

cells.txt is the ECO's record (scripts/rev2_eco_records.py). Start cells are grey, fill and decap cells
are left out, and the tiles are dark boxes. New cells are drawn larger than they are, so that they show.
"""

import argparse
import sys
from pathlib import Path

import def_layout
from ir_picture import write_png

BACKGROUND = (48, 48, 48)
START = (150, 150, 150)
BLOCK = (80, 80, 80)
COLOURS = {
    "patch logic": (230, 40, 40),
    "patch register (scan flop)": (250, 220, 30),
    "patch clock gate": (40, 200, 250),
    "clock tree below the new gate": (40, 200, 250),
    "timing ECO on the routed database": (230, 40, 230),
}
FILL = ("FILLER", "DECAP", "TAPCELL")


def added_cells(path):
    """{name: reason} from the record's list of added cells."""
    found, listing = {}, False
    for line in Path(path).read_text().splitlines():
        if line.startswith("cell added "):
            listing = True
            continue
        if listing and not line.strip():
            break
        if listing:
            words = line.split()
            found[def_layout.unescape(words[0])] = " ".join(words[2:])
    return found


def draw(layout, sizes, added, area, scale, dot):
    left, bottom, right, top = area
    width = int((right - left) * scale) + 1
    height = int((top - bottom) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def box(x0, y0, x1, y1, colour, outline=None):
        column0 = max(0, int((x0 - left) * scale))
        column1 = min(width - 1, int((x1 - left) * scale))
        row0 = max(0, int((top - y1) * scale))
        row1 = min(height - 1, int((top - y0) * scale))
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                edge = outline and (row in (row0, row1) or column in (column0, column1))
                pixels[row * width + column] = outline if edge else colour

    for name, cell in layout.cells.items():
        if name in added or cell.master.startswith(FILL):
            continue
        cell_width, cell_height = sizes.get(cell.master, (0.0, 0.0))
        if cell.x > right or cell.x + cell_width < left or cell.y > top or cell.y + cell_height < bottom:
            continue
        if cell.master == "ild_tile":
            box(cell.x, cell.y, cell.x + cell_width, cell.y + cell_height, BLOCK, (20, 20, 20))
        else:
            box(cell.x, cell.y, cell.x + cell_width, cell.y + cell_height, START)
    for name, reason in sorted(added.items(), key=lambda item: item[1] == "patch logic", reverse=True):
        cell = layout.cells[name]
        cell_width, cell_height = sizes.get(cell.master, (0.0, 0.0))
        centre_x, centre_y = cell.x + cell_width / 2, cell.y + cell_height / 2
        half = max(dot / scale, cell_width / 2)
        box(centre_x - half, centre_y - dot / scale, centre_x + half, centre_y + dot / scale, COLOURS[reason])
    return width, height, pixels


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--close")
    parser.add_argument("--close-scale", type=float, default=12.0, help="pixels per um of the closer picture")
    arguments = parser.parse_args()

    added = added_cells(arguments.cells)
    if not added:
        sys.exit(f"eco picture: FAIL no added cells in {arguments.cells}")
    layout = def_layout.read(arguments.def_path, with_nets=False)
    missing = sorted(set(added) - set(layout.cells))
    unknown = sorted({reason for reason in added.values()} - set(COLOURS))
    if missing or unknown:
        sys.exit(f"eco picture: FAIL cells not in the DEF {missing[:5]}, reasons without a colour {unknown}")
    _, sizes = def_layout.read_lef_pins(arguments.lef)

    scale = arguments.width / (layout.die[2] - layout.die[0])
    write_png(arguments.png, *draw(layout, sizes, added, layout.die, scale, 2))
    print(f"eco picture: {len(added)} cells marked in {arguments.png}")

    if arguments.close:
        xs = [layout.cells[name].x for name in added]
        ys = [layout.cells[name].y for name in added]
        margin = 3.0
        area = (max(layout.die[0], min(xs) - margin), max(layout.die[1], min(ys) - margin),
                min(layout.die[2], max(xs) + margin), min(layout.die[3], max(ys) + margin))
        write_png(arguments.close, *draw(layout, sizes, added, area, arguments.close_scale, 1))
        print(f"eco picture: area ({area[0]:.1f} {area[1]:.1f}) to ({area[2]:.1f} {area[3]:.1f}) um in {arguments.close}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
