#!/usr/bin/env python3
"""Current through each via stack from the M2 rails to the M5 straps of the top.

    via_current.py --def ild_top.def --tile-lef ild_tile.lef [--limit-ma 4.0] PREFIX.VDD.current.csv PREFIX.VSS.current.csv

The current files are the solver's, written by scripts/ir_map.tcl with IR_CURRENTS set: one row for each
wire or via piece of the grid, in amperes. A via piece joins two layers, and the solver gives it at the
node of each layer, so a piece is placed at its upper node. A stack is every piece of M2-M3, M3-M4 and
M4-M5 at one place, and it carries the largest current of its pieces.

The regions follow the tiles' row: the band lies below the tiles, the north strip above them, and the
channels between the tiles and the ends of the row lie within their height.

Exits 1 when a stack carries more than --limit-ma, and 2 when the check cannot run.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
STACK_PIECES = {("M2", "M3"), ("M3", "M4"), ("M4", "M5")}
REGIONS = ["band", "channels", "strip"]
WORST_SHOWN = 10


class CannotRun(Exception):
    pass


def tile_rows(def_path, lef_path, instance):
    """Bottom and top of the tile instance in um."""
    if not Path(def_path).is_file():
        raise CannotRun(f"{def_path} is missing")
    if not Path(lef_path).is_file():
        raise CannotRun(f"{lef_path} is missing")

    units = None
    place = None
    pending = ""
    with open(def_path) as layout:
        for line in layout:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if found:
                    units = int(found.group(1))
                continue
            if pending or re.match(rf"\s*-\s+{re.escape(instance)}\s", line):
                pending += line
                if ";" in line:
                    found = re.search(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                      pending, re.S)
                    if not found:
                        raise CannotRun(f"{instance} is not placed in {def_path}")
                    place = found.groups()
                    break
    if units is None:
        raise CannotRun(f"{def_path} gives no UNITS DISTANCE MICRONS")
    if place is None:
        raise CannotRun(f"{def_path} holds no component {instance}")
    master, x, y, orientation = place

    size = None
    inside = False
    with open(lef_path) as library:
        for line in library:
            if re.match(rf"\s*MACRO\s+{re.escape(master)}\s*$", line):
                inside = True
            elif inside and re.match(rf"\s*END\s+{re.escape(master)}\s*$", line):
                break
            elif inside:
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if found:
                    size = (float(found.group(1)), float(found.group(2)))
    if size is None:
        raise CannotRun(f"{lef_path} gives no SIZE of {master}")

    height = size[0] if orientation in ("E", "W", "FE", "FW") else size[1]
    bottom = int(y) / units
    return bottom, bottom + height


def read_stacks(path):
    """Largest current of each stack, in amperes, keyed by its place."""
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    stacks = {}
    vias = 0
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != HEADER:
            raise CannotRun(f"{path} does not begin with the solver's header")
        for row in reader:
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                lower, upper = row[0].strip(), row[3].strip()
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except ValueError:
                raise CannotRun(f"{path} line {reader.line_num} cannot be read: {','.join(row)}")
            if lower == upper:
                continue
            vias += 1
            if lower > upper:
                lower, upper = upper, lower
                x0, y0, x1, y1 = x1, y1, x0, y0
            if (lower, upper) not in STACK_PIECES:
                continue
            place = (round(x1, 4), round(y1, 4))
            stacks[place] = max(stacks.get(place, 0.0), abs(amperes))
    if vias == 0:
        raise CannotRun(f"{path} holds no via piece")
    if not stacks:
        raise CannotRun(f"{path} holds no via between M2 and M5")
    return stacks


def region(y, bottom, top):
    if y < bottom:
        return "band"
    if y > top:
        return "strip"
    return "channels"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the top, for the tiles' place")
    parser.add_argument("--tile-lef", required=True, help="LEF of the tile, for its size")
    parser.add_argument("--tile", default="u_tile0", help="a tile instance of the row")
    parser.add_argument("--limit-ma", type=float, help="largest current allowed through a stack")
    parser.add_argument("currents", nargs="+", help="one current file a net, named PREFIX.NET.current.csv")
    arguments = parser.parse_args()

    try:
        bottom, top = tile_rows(arguments.layout, arguments.tile_lef, arguments.tile)
        nets = []
        for path in arguments.currents:
            found = re.search(r"\.([^./]+)\.current\.csv$", path)
            nets.append((found.group(1) if found else Path(path).name, read_stacks(path)))
    except CannotRun as reason:
        print(f"via current: cannot run: {reason}")
        return 2

    print(f"via stacks M2 to M5: tiles from y {bottom:.3f} to {top:.3f} um, band below, strip above")
    worst = 0.0
    for net, stacks in nets:
        ranked = sorted(stacks.items(), key=lambda item: item[1], reverse=True)
        print(f"{net}: {len(stacks)} stacks")
        print("  worst stacks")
        for (x, y), amperes in ranked[:WORST_SHOWN]:
            print(f"    {1e3 * amperes:8.4f} mA at ({x:.3f}, {y:.3f}) um, {region(y, bottom, top)}")
        print("  worst by region")
        for name in REGIONS:
            members = [(place, amperes) for place, amperes in ranked if region(place[1], bottom, top) == name]
            if not members:
                print(f"    {name:8s}  no stack")
                continue
            (x, y), amperes = members[0]
            print(f"    {name:8s} {1e3 * amperes:8.4f} mA at ({x:.3f}, {y:.3f}) um, {len(members)} stacks")
        worst = max(worst, ranked[0][1])

    if arguments.limit_ma is None:
        return 0
    if 1e3 * worst > arguments.limit_ma:
        over = [net for net, stacks in nets if 1e3 * max(stacks.values()) > arguments.limit_ma]
        print(f"via current: FAIL ({', '.join(over)} over {arguments.limit_ma:g} mA, worst {1e3 * worst:.4f} mA)")
        return 1
    print(f"via current: PASS (worst {1e3 * worst:.4f} mA, limit {arguments.limit_ma:g} mA)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
