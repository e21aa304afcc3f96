#!/usr/bin/env python3
"""Judge one level's static IR drop at 1.25 times the virus load, and draw a map of it for each supply net.

    ir_map.py --level tile --limits signoff/ild_tile.limits.toml --volts 0.7 --scale 1.25 PREFIX.VDD.csv PREFIX.VSS.csv

The specification allows 3% of static drop at 1.25 times the virus load. Drop grows with current, so that is
2.4% at the virus load itself, shared as 0.7% inside the tile (from its M6 pins) and 1.7% at the top (from the
bumps to the tile pins and the band's cells), which the limits files give as ir_drop_pct. At 1.25 times the
load each level may drop its share times 1.25: 0.875% in the tile and 2.125% at the top, 3% together.

Each map is a PNG beside its voltage file. Colour runs from blue (no drop) through green to red (the limit),
white marks drop over the limit, and black a place with no supply pin. Exits 1 over the limit, and 2 when the
check cannot run.
"""

import argparse
import csv
import struct
import sys
import tomllib
import zlib
from pathlib import Path

PICTURE_WIDTH = 1200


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


def draw(path, drops, limit_volts):
    """The worst drop in each square of the level, north up."""
    xs = [x for x, _, _ in drops]
    ys = [y for _, y, _ in drops]
    left, bottom = min(xs), min(ys)
    span = max(max(xs) - left, max(ys) - bottom, 1e-3)
    step = max(span / 150, 1.0)
    columns = int((max(xs) - left) / step) + 1
    rows = int((max(ys) - bottom) / step) + 1
    worst = {}
    for x, y, drop in drops:
        key = (int((x - left) / step), int((y - bottom) / step))
        worst[key] = max(worst.get(key, 0.0), drop)
    zoom = max(1, PICTURE_WIDTH // max(columns, rows))
    width, height = columns * zoom, rows * zoom
    pixels = []
    for row in range(height):
        for column in range(width):
            key = (column // zoom, rows - 1 - row // zoom)
            pixels.append(colour(worst[key] / limit_volts) if key in worst else (0, 0, 0))
    write_png(path, width, height, pixels)
    return step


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
        limit_volts = arguments.volts * limit_pct / 100
        results = []
        for path in arguments.voltages:
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
            net = Path(path).suffixes[-2].lstrip(".")
            points = read_voltages(path)
            ground = all(voltage < arguments.volts / 2 for _, _, voltage, _ in points)
            drops = [(x, y, voltage if ground else arguments.volts - voltage) for x, y, voltage, _ in points]
            worst = max(range(len(drops)), key=lambda index: drops[index][2])
            picture = Path(path).with_suffix(".png")
            step = draw(picture, drops, limit_volts)
            results.append((net, drops[worst], points[worst][3], picture, step))
    except (CannotRun, KeyError, ValueError) as reason:
        print(f"ir map {arguments.level}: cannot run: {reason}")
        return 2

    print(f"ir map {arguments.level}: limit {limit_pct:.3f}% of {arguments.volts:g} V ({share:g}% at the virus load, "
          f"times {arguments.scale:g})")
    failed = []
    for net, (x, y, drop), instance, picture, step in results:
        percent = 100 * drop / arguments.volts
        print(f"  {net}: worst drop {1e3 * drop:.2f} mV ({percent:.3f}%) at ({x:.1f}, {y:.1f}) um, {instance}; "
              f"map {picture} ({step:.2f} um squares)")
        if percent > limit_pct:
            failed.append(net)
    if failed:
        print(f"ir map {arguments.level}: FAIL ({', '.join(failed)} over {limit_pct:.3f}%)")
        return 1
    print(f"ir map {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
