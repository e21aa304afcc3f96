#!/usr/bin/env python3
"""Records of revision 2's ECO, from the DEF files of the start and of the result, and the flow's reports."""

import argparse
import collections
import pathlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    """({instance: (master, status, x, y, orientation)}, {net: {layer: [segments]}}, {net: [pins]}, units)."""
    components, nets, pins = {}, {}, {}
    section = None
    units = 1000
    statement = []
    for line in pathlib.Path(path).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", stripped)
        if match:
            units = int(match.group(1))
        match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\s+\d+\s*;", stripped)
        if match and not statement:
            section = match.group(1)
            continue
        if re.match(r"^END (COMPONENTS|NETS|SPECIALNETS|PINS)$", stripped):
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        words = " ".join(statement).split()
        statement = []
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            status, x, y, orientation = "UNPLACED", None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                    status = word
                    x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            components[name] = (master, status, x, y, orientation)
            continue
        wiring = collections.defaultdict(list)
        layer = None
        index = 2
        while index < len(words):
            word = words[index]
            if (word in ("ROUTED", "FIXED", "COVER") and words[index - 1] == "+") or word == "NEW":
                layer, segment = words[index + 1], []
                wiring[layer].append(segment)
                index += 2
                continue
            if word == "+":
                layer = None
            elif layer is not None and word != ";":
                segment.append(word)
            index += 1
        nets[words[1]] = {key: sorted(" ".join(segment) for segment in value) for key, value in wiring.items()}
        pins[words[1]] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[: words.index("+")] if "+" in words else words)))
    if not components or not nets:
        raise SystemExit(f"rev2 records: FAIL {path} holds no components or no nets")
    return components, nets, pins, units


def segment_length(segment):
    """Length of a path of points '( x y )', '*' repeating the coordinate before."""
    points, last = [], None
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
        if segment[: match.start()].rstrip().endswith("RECT"):
            continue
        x, y = match.groups()
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = (x, y)
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def gcell_grid(path):
    """(x step, y step, x origin, y origin) of the routing cells, from the DEF's GCELLGRID lines."""
    steps = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", line)
            if match and int(match.group(3)) > 1:
                axis, start, _, step = match.groups()
                steps.setdefault(axis, (int(step), int(start)))
            if line.startswith("COMPONENTS"):
                break
    if "X" not in steps or "Y" not in steps:
        raise SystemExit(f"rev2 records: FAIL {path} has no GCELLGRID")
    return steps["X"][0], steps["Y"][0], steps["X"][1], steps["Y"][1]


def segment_gcells(segment, grid):
    """Routing cells that a DEF path '( x y ) ( x * ) ...' crosses."""
    step_x, step_y, origin_x, origin_y = grid
    points, last = [], None
    for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
        if segment[: match.start()].rstrip().endswith("RECT"):
            continue
        x, y = match.groups()
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y))
        last = (x, y)
    cells = set()
    for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
        for column in range((min(x1, x2) - origin_x) // step_x, (max(x1, x2) - origin_x) // step_x + 1):
            for row in range((min(y1, y2) - origin_y) // step_y, (max(y1, y2) - origin_y) // step_y + 1):
                cells.add((column, row))
    return cells


def reason(name, master):
    if FILL.match(master):
        return "fill"
    if re.match(r"^u_regs\.(g_counter\\\[4\\\]\.value|bubble_seen)", name):
        return "patch register (scan flop)"
    if name.startswith("u_regs.g_counter\\[4\\].u_gate"):
        return "patch clock gate"
    if name.startswith("clkbuf_") and "fetch_bubbles" in name:
        return "clock tree below the new gate"
    if name.startswith("fetch_bubbles_"):
        return "patch logic"
    return "timing ECO on the routed database"


def slacks(report):
    """{(corner, side): (worst slack, endpoint)} from a 6_corners.rpt."""
    found, key = {}, None
    for line in pathlib.Path(report).read_text().splitlines():
        match = re.match(r"^== (\S+) (max|min)", line)
        if match:
            key = match.groups()
            continue
        match = re.match(r"^(\S+).*\s(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if key and match:
            slack = float(match.group(2))
            if key not in found or slack < found[key][0]:
                found[key] = (slack, match.group(1))
    return found


def drc_count(log):
    """The last violation count that the router or its check printed in a log."""
    path = pathlib.Path(log)
    if not path.exists():
        return None
    counts = re.findall(r"Number of violations = (\d+)|check_drc: (\d+) violations", path.read_text())
    return int("".join(counts[-1])) if counts else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the final database")
    parser.add_argument("--patch-cells", type=int, required=True, help="cell count of the patch's own synthesis")
    parser.add_argument("--start-corners", required=True)
    parser.add_argument("--final-corners", required=True)
    parser.add_argument("--drc", nargs="+", default=[], help="LABEL=LOG of a step that routes or checks")
    parser.add_argument("--chains", required=True, help="the ECO's table of chain lengths")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    was, was_nets, was_pins, units = read_def(options.start)
    now, now_nets, now_pins, _ = read_def(options.final)
    failed = []

    # Cells added and removed. Fill cells take names anew, so a name may hold another fill cell now.
    def same(name):
        return name in was and name in now and was[name][0] == now[name][0]

    added = sorted(name for name in now if not same(name) and not FILL.match(now[name][0]))
    fill_added = sum(1 for name in now if not same(name) and FILL.match(now[name][0]))
    removed = sorted(name for name in was if not same(name))
    resized = [name for name in removed if name in now and not FILL.match(was[name][0])]
    lines = ["Cells added and removed by revision 2's ECO (fill cells counted, not listed)", ""]
    counts = collections.Counter(reason(name, now[name][0]) for name in added)
    lines.append(f"{'reason':<36} {'added':>7}")
    for key, count in sorted(counts.items()):
        lines.append(f"{key:<36} {count:>7}")
    lines.append(f"{'cells added, fill cells aside':<36} {len(added):>7}")
    lines.append(f"{'goal: within twice the patch':<36} {2 * options.patch_cells:>7}")
    lines.append(f"{'fill cells laid after the ECO':<36} {fill_added:>7}")

    def why(name):
        master = was[name][0]
        if master.startswith("FILLER"):
            return "fill cell, taken out for the ECO"
        if master.startswith("DECAP"):
            return "decap cell under a new cell"
        return "resized" if name in now else "not expected"

    removed_counts = collections.Counter(why(name) for name in removed)
    lines += ["", f"{'removed':<36} {'count':>7}"]
    for key, count in sorted(removed_counts.items()):
        lines.append(f"{key:<36} {count:>7}")
    lines += ["", f"{'cell added':<60} {'master':<24} reason"]
    lines += [f"{name:<60} {now[name][0]:<24} {reason(name, now[name][0])}" for name in added]
    lines += ["", f"{'cell removed':<60} {'master':<24} reason"]
    for name in removed:
        if why(name).startswith("fill"):
            continue
        lines.append(f"{name:<60} {was[name][0]:<24} {why(name)}")
        if why(name) in ("resized", "not expected"):
            failed.append(f"{name} was {why(name)}")
    if len(added) > 2 * options.patch_cells:
        failed.append(f"{len(added)} cells added, over twice the patch's {options.patch_cells}")
    (out / "cells.txt").write_text("\n".join(lines) + "\n")

    # Start cells in place
    checked = moved = 0
    lines = ["Start cells of release 1.1 against the final layout (every instance of the start DEF but fill cells)", ""]
    kinds = collections.Counter()
    detail = []
    for name, (master, status, x, y, orientation) in sorted(was.items()):
        if master.startswith("FILLER"):
            continue
        kind = {"DECAP": "decap", "TAPCE": "tap"}.get(master[:5], "block" if master == "ild_tile" else "cell")
        if not same(name):
            kinds[kind, "removed"] += 1
            continue
        checked += 1
        kinds[kind, "checked"] += 1
        if now[name][2:] != (x, y, orientation):
            moved += 1
            kinds[kind, "moved"] += 1
            detail.append(f"{name}: ({x} {y}) {orientation} is now ({now[name][2]} {now[name][3]}) {now[name][4]}")
    lines.append(f"{'kind':<8} {'compared':>9} {'moved':>6} {'removed':>8}")
    for kind in ("cell", "block", "tap", "decap"):
        lines.append(f"{kind:<8} {kinds[kind, 'checked']:>9} {kinds[kind, 'moved']:>6} {kinds[kind, 'removed']:>8}")
    lines.append(f"{'all':<8} {checked:>9} {moved:>6} {sum(v for k, v in kinds.items() if k[1] == 'removed'):>8}")
    lines += ["", "Location and orientation are compared exactly, in database units."] + detail
    if moved:
        failed.append(f"{moved} start cells moved")
    (out / "placement.txt").write_text("\n".join(lines) + "\n")

    # Nets rerouted, layer by layer
    layers = sorted({layer for wiring in list(was_nets.values()) + list(now_nets.values()) for layer in wiring},
                    key=lambda name: (len(name), name))
    changed = collections.Counter()
    length_was = collections.Counter()
    length_now = collections.Counter()
    rerouted = set()
    new_nets = sorted(now_nets.keys() - was_nets.keys())
    gone_nets = sorted(was_nets.keys() - now_nets.keys())
    for net in was_nets.keys() | now_nets.keys():
        before, after = was_nets.get(net, {}), now_nets.get(net, {})
        for layer in layers:
            if before.get(layer, []) != after.get(layer, []):
                changed[layer] += 1
                rerouted.add(net)
                length_was[layer] += sum(segment_length(segment) for segment in before.get(layer, []))
                length_now[layer] += sum(segment_length(segment) for segment in after.get(layer, []))
    lines = ["Nets whose wiring differs between the start and the final DEF, by layer", "",
             f"{'layer':<8} {'nets':>6} {'wire before (um)':>17} {'wire after (um)':>16}"]
    for layer in layers:
        lines.append(f"{layer:<8} {changed[layer]:>6} {length_was[layer] / units:>17.1f} {length_now[layer] / units:>16.1f}")
    rewired = {net for net in rerouted if net in was_pins and net in now_pins and was_pins[net] != now_pins[net]}

    # Bound: the nets that the ECO connects must be routed, and the incremental router takes up wires only
    # in the routing cells that those nets cross, before or after, so any other rerouted net is a start
    # net with wire in one of those cells
    grid = gcell_grid(options.start)
    connected = set(new_nets) | set(gone_nets) | rewired
    region = set()
    for net in connected:
        for wiring in (was_nets.get(net, {}), now_nets.get(net, {})):
            for segments in wiring.values():
                for segment in segments:
                    region |= segment_gcells(segment, grid)
    neighbours = {net for net, wiring in was_nets.items() if net not in connected
                  and any(segment_gcells(segment, grid) & region for segments in wiring.values() for segment in segments)}
    bound = len(connected) + len(neighbours)
    if len(rerouted) > bound:
        failed.append(f"{len(rerouted)} nets rerouted, over the bound of {bound}")
    lines += ["", f"nets rerouted on any layer: {len(rerouted)}",
              f"  new nets: {len(set(new_nets) & rerouted)}",
              f"  start nets whose pins changed: {len(rewired)}",
              f"  start nets with the same pins, rerouted around the change: {len(rerouted - set(new_nets) - rewired - set(gone_nets))}",
              f"  nets that are gone: {len(set(gone_nets) & rerouted)}",
              f"nets in the start {len(was_nets)}, in the final layout {len(now_nets)}",
              "",
              f"bound on nets rerouted: {bound}",
              f"  nets that the ECO connects (new, gone, or with other pins): {len(connected)}",
              f"  start nets with wire in the {len(region)} routing cells that those cross: {len(neighbours)}",
              f"  routing cell {grid[0] / units:.3f} x {grid[1] / units:.3f} um, from the start DEF's GCELLGRID"]
    (out / "nets.txt").write_text("\n".join(lines) + "\n")

    # Timing of the flow's final report, and the router's DRC
    before, after = slacks(options.start_corners), slacks(options.final_corners)
    lines = ["Worst slack of the flow's final report (6_corners.rpt), ps, func constraints of the flow", "",
             f"{'corner':<8} {'check':<6} {'release 1.1':>12} {'revision 2':>11}  worst endpoint of revision 2"]
    for corner in ("slow", "fast"):
        for side, check in (("max", "setup"), ("min", "hold")):
            old, new = before.get((corner, side)), after.get((corner, side))
            if old is None or new is None:
                failed.append(f"no {check} slack at {corner} in a corner report")
                continue
            lines.append(f"{corner:<8} {check:<6} {old[0]:>12.2f} {new[0]:>11.2f}  {new[1]}")
    lines += ["", "Router DRC after each step of revision 2", ""]
    for item in options.drc:
        label, log = item.split("=", 1)
        count = drc_count(log)
        if count is None:
            failed.append(f"no violation count in {log}")
        lines.append(f"{label:<40} {count if count is not None else 'none':>8}")
    lines += ["", "Scan chains of the band (scan_in bit, flops after, flops before)", ""]
    for line in pathlib.Path(options.chains).read_text().splitlines():
        bit, after_count, before_count = line.split()
        if after_count != before_count:
            lines.append(f"chain {bit}: {before_count} -> {after_count} flops")
    (out / "timing.txt").write_text("\n".join(lines) + "\n")

    for text in failed:
        print(f"rev2 records: FAIL {text}")
    print(f"rev2 records: written to {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
