#!/usr/bin/env python3
"""The pins, pin order and outline of two LEF views of a block, compared.

    lef_pins.py --macro ild_top OLD.lef NEW.lef

For each edge: the pins, how many have the same shapes on the same layers in both views, and whether the
order along the edge is the same. The supply pins are compared as whole shape sets. Exits 1 when a pin,
its shapes, the order or the outline differ, and 2 when a view cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path


class CannotRun(Exception):
    pass


def read_view(path, macro):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise CannotRun(f"{path} holds no macro {macro}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body.group(1), re.M)
    if not size:
        raise CannotRun(f"{path} gives no SIZE for {macro}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if found:
                shapes.append((layer,) + tuple(round(float(value), 4) for value in found.groups()))
        pins[pin.group(1)] = sorted(shapes)
    if not pins:
        raise CannotRun(f"{path} holds no pin")
    return (float(size.group(1)), float(size.group(2))), pins


def edge(shapes, width, height):
    _, x1, y1, x2, y2 = shapes[0]
    sides = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(sides, key=sides.get)


def position(shapes, side):
    _, x1, y1, x2, y2 = shapes[0]
    return (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--macro", required=True)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        (old_size, old_pins) = read_view(args.old, args.macro)
        (new_size, new_pins) = read_view(args.new, args.macro)
    except CannotRun as error:
        print(f"lef pins: cannot run: {error}")
        return 2

    failed = []
    print(f"outline: {old_size[0]:.3f} x {old_size[1]:.3f} um and {new_size[0]:.3f} x {new_size[1]:.3f} um"
          f" ({'same' if old_size == new_size else 'DIFFERENT'})")
    if old_size != new_size:
        failed.append("outline")

    supplies = {"VDD", "VSS"}
    for name in sorted(supplies & (set(old_pins) | set(new_pins))):
        same = old_pins.get(name) == new_pins.get(name)
        print(f"{name}: {len(old_pins.get(name, []))} and {len(new_pins.get(name, []))} shapes"
              f" ({'same' if same else 'DIFFERENT'})")
        if not same:
            failed.append(name)

    signals_old = {name: shapes for name, shapes in old_pins.items() if name not in supplies and shapes}
    signals_new = {name: shapes for name, shapes in new_pins.items() if name not in supplies and shapes}
    missing = sorted(set(signals_old) - set(signals_new))
    added = sorted(set(signals_new) - set(signals_old))
    width, height = old_size
    print(f"{'edge':6}  {'pins':>5}  {'same shapes':>11}  {'moved':>5}  order")
    for side in ("north", "south", "west", "east"):
        names = [name for name in signals_old if edge(signals_old[name], width, height) == side]
        common = [name for name in names if name in signals_new]
        same = [name for name in common if signals_old[name] == signals_new[name]]
        old_order = sorted(common, key=lambda name: position(signals_old[name], side))
        new_order = sorted(common, key=lambda name: position(signals_new[name], side))
        order = "same" if old_order == new_order else "DIFFERENT"
        print(f"{side:6}  {len(names):5d}  {len(same):11d}  {len(common) - len(same):5d}  {order}")
        if len(same) != len(names) or order != "same":
            failed.append(side)
    for name in missing:
        print(f"missing in {args.new}: {name}")
    for name in added:
        print(f"added in {args.new}: {name}")
    if missing or added:
        failed.append("pin set")

    if failed:
        print(f"lef pins: FAIL {', '.join(failed)}")
        return 1
    print(f"lef pins: PASS, {len(signals_old)} signal pins, supplies and outline the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
