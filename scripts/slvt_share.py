#!/usr/bin/env python3
"""Share of SLVT cells over the whole design: the top's own cells and every copy of the tile.

    slvt_share.py --top TOP.def --tile TILE.def [--limit 32]

Each file is a DEF or a Verilog netlist. Fill, decap and tap cells are not counted, so the share is that
of the logic. Exits 1 over the limit, and 2 when the check cannot run.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class CannotRun(Exception):
    pass


def masters(path):
    """Master of every instance in a DEF's COMPONENTS or a netlist's first module."""
    text = Path(path).read_text()
    if re.search(r"^DESIGN\s", text, re.M):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise CannotRun(f"{path} has no COMPONENTS")
        design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
        return design, [match[1] for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)]
    module = re.search(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CannotRun(f"{path} is neither a DEF nor a netlist")
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", module.group(2), re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    return module.group(1), [master for master in found if master not in keywords]


def count(path, blocks):
    design, found = masters(path)
    flavours, placed_blocks, unknown = Counter(), Counter(), set()
    for master in found:
        if master in blocks:
            placed_blocks[master] += 1
            continue
        if PHYSICAL.match(master):
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            unknown.add(master)
            continue
        flavours[NAMES[flavour.group(1)]] += 1
    if unknown:
        raise CannotRun(f"{path}: cells of no known flavour: {', '.join(sorted(unknown)[:5])}")
    if not flavours:
        raise CannotRun(f"{path} holds no cells")
    return design, flavours, placed_blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        for path in (arguments.top, arguments.tile):
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        tile_name, tile, _ = count(arguments.tile, set())
        top_name, top, copies = count(arguments.top, {tile_name})
        if copies[tile_name] == 0:
            raise CannotRun(f"{arguments.top} places no {tile_name}")
    except CannotRun as reason:
        print(f"slvt share: cannot run: {reason}")
        return 2

    total = top + Counter({flavour: cells * copies[tile_name] for flavour, cells in tile.items()})
    rows = [(top_name, 1, top), (tile_name, copies[tile_name], tile), ("design", 1, total)]
    print(f"{'level':10} {'copies':>6} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for name, times, flavours in rows:
        cells = sum(flavours.values())
        print(f"{name:10} {times:6d} {cells:8d} {flavours['RVT']:8d} {flavours['LVT']:8d} {flavours['SLVT']:8d} "
              f"{100 * flavours['SLVT'] / cells:7.2f}")
    share = 100 * total["SLVT"] / sum(total.values())
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"slvt share: {verdict} ({share:.2f}% of {sum(total.values())} cells, at most {arguments.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
