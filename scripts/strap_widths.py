#!/usr/bin/env python3
"""Width of every supply strap and non-default rule of a layout against its layer's width table.

    strap_widths.py --lef TECH.lef --def LAYOUT.def

The technology LEF gives a width table (LEF58_WIDTHTABLE) for some layers. Each strap, rail or ring of the
DEF's special nets on such a layer, and each layer width of its non-default rules, must take one of its
widths. The grid's via fill (DRCFILL) is no strap and is not counted. The sign-off deck checks that rule
only on short pieces.

Exits 1 when a strap takes another width, and 2 when the check cannot run.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class CannotRun(Exception):
    pass


def width_tables(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    tables = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        start = re.match(r"\s*LAYER\s+(\S+)", line)
        if start and "LEF58" not in line:
            layer = start.group(1)
            continue
        table = re.search(r"WIDTHTABLE\s+([\d.\s]+);", line)
        if table and layer:
            tables[layer] = [float(value) for value in table.group(1).split()]
    if not tables:
        raise CannotRun(f"{path} gives no width table")
    return tables


def strap_widths(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    units = None
    inside = False
    widths = Counter()
    wire = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) \( -?\d+ -?\d+ \) \( ")
    rule = re.compile(r"\+ LAYER (\S+) WIDTH (\d+)")
    in_rules = False
    for line in Path(path).read_text().splitlines():
        if units is None:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if line.startswith("NONDEFAULTRULES"):
            in_rules = True
        elif line.startswith("END NONDEFAULTRULES"):
            in_rules = False
        elif in_rules:
            found = rule.search(line)
            if found:
                widths[(found.group(1), int(found.group(2)), "rule")] += 1
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            found = wire.search(line)
            if found:
                widths[(found.group(1), int(found.group(2)), "strap")] += 1
    if units is None:
        raise CannotRun(f"{path} gives no distance units")
    if not widths:
        raise CannotRun(f"{path} holds no special wire")
    return {(layer, width / units, kind): count for (layer, width, kind), count in widths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    try:
        tables = width_tables(args.lef)
        widths = strap_widths(args.def_path)
    except CannotRun as error:
        print(f"strap widths: cannot run: {error}")
        return 2

    wrong = []
    print(f"{'layer':6}  {'width um':>9}  {'kind':6}  {'count':>6}  table")
    for (layer, width, kind), count in sorted(widths.items()):
        table = tables.get(layer)
        if table is None:
            verdict = "no table"
        elif any(abs(width - value) < 1e-6 for value in table):
            verdict = "in table"
        else:
            verdict = "NOT IN TABLE " + " ".join(f"{value:g}" for value in table)
            wrong.append((layer, width, kind, count))
        print(f"{layer:6}  {width:9.3f}  {kind:6}  {count:6d}  {verdict}")
    if wrong:
        for layer, width, kind, count in wrong:
            print(f"strap widths: FAIL {count} {kind} widths on {layer} are {width:.3f} um")
        return 1
    print("strap widths: PASS, every strap and rule width on a layer with a width table is in it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
