#!/usr/bin/env python3
"""Judge one level's static IR drop at 1.25 times the virus load.

    ir_map.py --level tile --limits signoff/ild_tile.limits.toml --volts 0.7 --scale 1.25 PREFIX.VDD.csv PREFIX.VSS.csv

The specification allows 3% of static drop at 1.25 times the virus load. Drop grows with current, so that is
2.4% at the virus load itself, shared as 0.7% inside the tile (from its M6 pins) and 1.7% at the top (from the
bumps to the tile pins and the band's cells), which the limits files give as ir_drop_pct. At 1.25 times the
load each level may drop its share times 1.25: 0.875% in the tile and 2.125% at the top, 3% together.

Exits 1 over the limit, and 2 when the check cannot run. scripts/ir_picture.py draws the maps.
"""

import argparse
import csv
import sys
import tomllib
from pathlib import Path


class CannotRun(Exception):
    pass


def read_voltages(path):
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]), row["Instance"]))
    if not points:
        raise CannotRun(f"{path} holds no voltage")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--limits", required=True, help="the level's limits file, whose ir_drop_pct is its share")
    parser.add_argument("--volts", type=float, required=True, help="supply of the power corner")
    parser.add_argument("--scale", type=float, required=True, help="load over the virus run's")
    parser.add_argument("voltages", nargs="+", help="one voltage file a net, named PREFIX.NET.csv")
    arguments = parser.parse_args()

    try:
        limits_path = Path(arguments.limits)
        if not limits_path.is_file():
            raise CannotRun(f"{limits_path} is missing")
        share = tomllib.loads(limits_path.read_text()).get("limits", {}).get("ir_drop_pct")
        if share is None:
            raise CannotRun(f"{limits_path} gives no ir_drop_pct")
        limit_pct = share * arguments.scale
        results = []
        for path in arguments.voltages:
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
            net = Path(path).suffixes[-2].lstrip(".")
            points = read_voltages(path)
            ground = all(voltage < arguments.volts / 2 for _, _, voltage, _ in points)
            drops = [(x, y, voltage if ground else arguments.volts - voltage) for x, y, voltage, _ in points]
            worst = max(range(len(drops)), key=lambda index: drops[index][2])
            results.append((net, drops[worst], points[worst][3]))
    except (CannotRun, KeyError, ValueError) as reason:
        print(f"ir map {arguments.level}: cannot run: {reason}")
        return 2

    print(f"ir map {arguments.level}: limit {limit_pct:.3f}% of {arguments.volts:g} V ({share:g}% at the virus load, "
          f"times {arguments.scale:g})")
    failed = []
    for net, (x, y, drop), instance in results:
        percent = 100 * drop / arguments.volts
        print(f"  {net}: worst drop {1e3 * drop:.2f} mV ({percent:.3f}%) at ({x:.1f}, {y:.1f}) um, {instance}")
        if percent > limit_pct:
            failed.append(net)
    if failed:
        print(f"ir map {arguments.level}: FAIL ({', '.join(failed)} over {limit_pct:.3f}%)")
        return 1
    print(f"ir map {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
