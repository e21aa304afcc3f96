#!/usr/bin/env python3
"""Picture and tables of the top's global-route overflow, from the router's congestion reports and log.

    congestion_map.py --report congestion.rpt [--final congestion_post_repair_timing.rpt] --log 5_1_grt.log
                      --def ild_top.def --tile-lef ild_tile.lef --png OUT.png

Every gcell edge over its capacity is placed by the centre of its box. A tile's column reaches to the middle
of the channels beside it, and the end margins belong to the end columns. Below the tiles is the band, above
them the strip, and between are the tiles themselves and the channels. Each report's sum must equal the
router's own count in the log: the total of the last congestion table for --report, and the overflow line of
the route that wrote each report. Exits 1 where they differ, and 2 when an input cannot be read.
"""

import argparse
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import def_layout
from ir_picture import write_png

HEADER = 24
FOOTER = 44
DIE = (48, 48, 48)
TILE = (120, 120, 120)
PLACES = ["band", "over tile", "channel", "strip"]

RECORD_LINES = [
    ("direction", re.compile(r"^violation type: (Horizontal|Vertical) congestion$")),
    ("nets", re.compile(r"^srcs:(.*)$")),
    ("numbers", re.compile(r"^comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)$")),
    ("box", re.compile(r"^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")),
]
LAYER_ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)$")
OVERFLOW_LINE = None
REPORT_OPTION = re.compile(r"-congestion_report_file\s+(\S+)")


class CannotRun(Exception):
    pass


def read_report(path, log_lines, table_total):
    """Records of a congestion report. A route with no overflow writes none, which the log then shows."""
    if not Path(path).is_file():
        if table_total == 0 and any(Path(name).name == Path(path).name
                                    for line in log_lines for name in REPORT_OPTION.findall(line)):
            return [], 0
        raise CannotRun(f"{path} is missing")
    text = Path(path).read_text()
    records = []
    record = {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        for field, pattern in RECORD_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CannotRun(f"{path}:{number}: unexpected line: {line[:80]}")
        if field == "direction":
            if record:
                raise CannotRun(f"{path}:{number}: the record ahead of this line is incomplete")
            record = {"direction": match.group(1)[0]}
        elif not record or field in record:
            raise CannotRun(f"{path}:{number}: {field} out of place")
        elif field == "nets":
            record["nets"] = len(match.group(1).split())
        elif field == "numbers":
            record["capacity"], record["usage"], record["over"] = (int(value) for value in match.groups())
        else:
            record["box"] = tuple(float(value) for value in match.groups()[:4])
            record["layer"] = match.group(5)
            if len(record) != 7:
                raise CannotRun(f"{path}:{number}: the record ending here is incomplete")
            records.append(record)
            record = {}
    if record:
        raise CannotRun(f"{path}: the last record is incomplete")
    return records, sum(int(value) for value in re.findall(r"congestion:(-?\d+)", text))


def read_log(path):
    """Rows of the last congestion table, in the order given, with the Total row last."""
    lines = Path(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if "Final congestion report:" in line]
    if not starts:
        raise CannotRun(f"{path} has no final congestion table")
    rows = []
    for line in lines[starts[-1] + 2:]:
        if line.startswith("---"):
            continue
        match = LAYER_ROW.match(line.strip())
        if not match:
            raise CannotRun(f"{path}: unexpected line in the congestion table: {line[:80]}")
        rows.append((match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4)),
                     int(match.group(5)), int(match.group(6)), int(match.group(7))))
        if match.group(1) == "Total":
            break
    else:
        raise CannotRun(f"{path}: the congestion table has no Total row")
    if sum(row[6] for row in rows[:-1]) != rows[-1][6]:
        raise CannotRun(f"{path}: the layers of the congestion table do not add up to its Total row")
    return lines, rows


def router_count(lines, report):
    """Edges and tracks of the overflow line after the route that wrote the report, (0, 0) without one."""
    name = Path(report).name
    count = None
    for line in lines:
        written = [Path(option).name for option in REPORT_OPTION.findall(line)]
        if count is None:
            if name in written:
                count = (0, 0)
            continue
        if written and name not in written:
            break
        match = OVERFLOW_LINE.search(line)
        if match:
            count = (int(match.group(1)), int(match.group(2)))
    if count is None:
        raise CannotRun(f"the log names no route that wrote {name}")
    return count


def colour(value, worst):
    """Yellow for one track over, through red to magenta at the worst."""
    fraction = (value - 1) / (worst - 1) if worst > 1 else 0.0
    if fraction < 0.5:
        return (255, round(220 * (1 - 2 * fraction)), 0)
    return (255 - round(80 * (fraction - 0.5) * 2), 0, round(200 * (fraction - 0.5) * 2))


def draw(die, tiles, tile_size, records, worst, scale):
    left, bottom, right, top = die
    width = int((right - left) * scale) + 1
    height = int((top - bottom) * scale) + 1
    pixels = [DIE] * (width * height)

    def fill(x0, y0, x1, y1, shade, least=0):
        column0, column1 = int((x0 - left) * scale), int((x1 - left) * scale)
        row0, row1 = int((top - y1) * scale), int((top - y0) * scale)
        grow = max(0, least - (column1 - column0)) // 2, max(0, least - (row1 - row0)) // 2
        for row in range(max(0, row0 - grow[1]), min(height, row1 + grow[1] + 1)):
            for column in range(max(0, column0 - grow[0]), min(width, column1 + grow[0] + 1)):
                pixels[row * width + column] = shade

    for tile in tiles:
        fill(tile.x, tile.y, tile.x + tile_size[0], tile.y + tile_size[1], TILE)

    # Edges are drawn at least 5 pixels wide, the worst last so that they stay on top
    for record in sorted(records, key=lambda record: record["over"]):
        fill(*record["box"], colour(record["over"], worst), least=5)
    return width, height, pixels


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the congestion report of the first global route")
    parser.add_argument("--final", help="the congestion report at the end of the stage")
    parser.add_argument("--log", required=True, help="the global route log")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, for its size")
    parser.add_argument("--tile", default="ild_tile", help="master name of the tile")
    parser.add_argument("--worst", type=int, default=10, help="edges listed, worst first")
    parser.add_argument("--scale", type=float, default=3.6, help="pixels per um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--overflow-line", required=True,
                        help="regular expression of the router's overflow message, with the edges and the tracks as groups")
    arguments = parser.parse_args()

    global OVERFLOW_LINE
    try:
        OVERFLOW_LINE = re.compile(arguments.overflow_line)
        if OVERFLOW_LINE.groups != 2:
            raise CannotRun("--overflow-line needs two groups, the edges and the tracks")
        for path in (arguments.log, arguments.def_path, arguments.tile_lef):
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        if not shutil.which("convert"):
            raise CannotRun("ImageMagick's convert is not installed")
        log_lines, layer_rows = read_log(arguments.log)
        stages = [("after the first route", arguments.report, layer_rows[-1][6])]
        if arguments.final:
            stages.append(("at the end of the stage", arguments.final, None))
        results = []
        for label, path, table_total in stages:
            records, report_sum = read_report(path, log_lines, layer_rows[-1][6])
            results.append((label, path, records, report_sum, table_total, router_count(log_lines, path)))
        sizes = def_layout.read_lef_pins([arguments.tile_lef])[1]
        if arguments.tile not in sizes:
            raise CannotRun(f"{arguments.tile_lef} gives no size of {arguments.tile}")
        tile_size = sizes[arguments.tile]
        layout = def_layout.read(arguments.def_path, with_nets=False)
        tiles = sorted((cell for cell in layout.cells.values() if cell.master == arguments.tile),
                       key=lambda cell: cell.x)
        if not tiles:
            raise CannotRun(f"{arguments.def_path} places no {arguments.tile}")
    except (CannotRun, OSError, ValueError) as reason:
        print(f"congestion map: cannot run: {reason}")
        return 2

    # Places
    band_top = min(tile.y for tile in tiles)
    strip_bottom = max(tile.y for tile in tiles) + tile_size[1]
    splits = [(tiles[index].x + tile_size[0] + tiles[index + 1].x) / 2 for index in range(len(tiles) - 1)]

    def place(box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        tile = tiles[sum(1 for split in splits if x >= split)]
        if y < band_top:
            return tile.name, "band"
        if y >= strip_bottom:
            return tile.name, "strip"
        if tile.x <= x <= tile.x + tile_size[0]:
            return tile.name, "over tile"
        return tile.name, "channel"

    # Tables
    print(f"global-route overflow of the top, in tracks over the gcell edges' capacity ({arguments.log})")
    print()
    print("by layer, last congestion table of the log")
    print(f"{'layer':<7} {'resource':>9} {'demand':>9} {'usage':>7} {'max H':>6} {'max V':>6} {'overflow':>9}")
    for name, resource, demand, usage, most_h, most_v, total in layer_rows:
        print(f"{name:<7} {resource:>9} {demand:>9} {usage:>6.2f}% {most_h:>6} {most_v:>6} {total:>9}")

    failures = []
    worst = max([1] + [record["over"] for result in results for record in result[2]])
    panels = []
    for label, path, records, report_sum, table_total, (edges, tracks) in results:
        by_place = defaultdict(Counter)
        for record in records:
            record["place"] = place(record["box"])
            by_place[record["place"][0]][record["place"][1]] += record["over"]
        place_total = sum(sum(counts.values()) for counts in by_place.values())
        print()
        print(f"by place, {label} ({path}): {len(records)} edges in the report, "
              f"{tracks} tracks on {edges} edges by the router's count")
        print(f"{'column':<9}" + "".join(f"{where:>11}" for where in PLACES) + f"{'total':>11}")
        for tile in tiles:
            counts = by_place[tile.name]
            print(f"{tile.name:<9}" + "".join(f"{counts[where]:>11}" for where in PLACES)
                  + f"{sum(counts.values()):>11}")
        print(f"{'total':<9}" + "".join(f"{sum(by_place[tile.name][where] for tile in tiles):>11}" for where in PLACES)
              + f"{place_total:>11}")

        print()
        print(f"worst {min(arguments.worst, len(records))} edges {label}")
        ranked = sorted(records, key=lambda record: (-record["over"], record["capacity"] - record["usage"],
                                                     record["box"][0], record["box"][1]))
        for rank, record in enumerate(ranked[:arguments.worst], 1):
            x0, y0, x1, y1 = record["box"]
            print(f"{rank:>3}. {record['over']} over, {record['direction']}, capacity {record['capacity']} "
                  f"usage {record['usage']}, {record['nets']} nets, ({x0:.2f}, {y0:.2f}) - ({x1:.2f}, {y1:.2f}) um, "
                  f"{record['place'][0]} {record['place'][1]}")

        sums = {"place table": place_total, "report": report_sum, "router's overflow line": tracks}
        if table_total is not None:
            sums["log's table"] = table_total
        if len(set(sums.values())) > 1:
            failures.append(f"{label}: " + ", ".join(f"{name} {value}" for name, value in sums.items()))
        width, height, pixels = draw(layout.die, tiles, tile_size, records, worst, arguments.scale)
        panels.append((pixels, f"ild_top {label}: {place_total} tracks over on {len(records)} edges"
                       + (f", worst {max(record['over'] for record in records)}" if records else "")))

    # Panels one above the other under their titles, and a swatch for each step of the scale at the foot
    canvas = []
    for pixels, _ in panels:
        canvas += [(255, 255, 255)] * (width * HEADER) + pixels
    canvas += [(255, 255, 255)] * (width * FOOTER)
    total_height = len(canvas) // width
    steps = sorted({round(1 + (worst - 1) * step / 9) for step in range(10)})
    text = []
    for index, value in enumerate(steps):
        column0 = 10 + 40 * index
        for row in range(total_height - FOOTER + 4, total_height - FOOTER + 18):
            for column in range(column0, column0 + 30):
                canvas[row * width + column] = colour(value, worst)
        text += ["-annotate", f"+{column0 + 10}+{total_height - FOOTER + 32}", str(value)]
    text += ["-annotate", f"+{20 + 40 * len(steps)}+{total_height - FOOTER + 16}",
             "tracks over the edge's capacity; tiles in grey"]
    for index, (_, title) in enumerate(panels):
        text += ["-annotate", f"+6+{index * (HEADER + height) + 17}", title]
    write_png(arguments.png, width, total_height, canvas)
    result = subprocess.run(["convert", arguments.png, "-font", "DejaVu-Sans", "-pointsize", "13", "-fill", "black",
                             *text, "-set", "comment", "drawn by scripts/congestion_map.py", arguments.png],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(f"congestion map: cannot run: convert failed: {result.stderr.strip()}")
        return 2
    print()
    print(f"picture {arguments.png}")

    if failures:
        for failure in failures:
            print(f"congestion map: FAIL {failure} differ")
        return 1
    print("congestion map: PASS, the place tables, the reports and the log agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
