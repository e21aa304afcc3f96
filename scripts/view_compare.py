#!/usr/bin/env python3
"""Timing views against flat timing, pin by pin, for make view-compare."""

import argparse
import csv
import math
import re
import sys
import traceback
from collections import defaultdict
from pathlib import Path


class CannotRun(Exception):
    pass


# Comparison

def read_pins(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    pins = {}
    for row in rows:
        try:
            pins[row["pin"]] = {
                "direction": row["direction"],
                "setup": number(row["setup"]),
                "hold": number(row["hold"]),
                "slew": number(row["slew"]),
                "load": number(row["load"]),
                "clock": row["clock"] == "1",
            }
        except (KeyError, ValueError, TypeError):
            raise CannotRun(f"{path}: unreadable line for {row.get('pin', '?')}")
    if not pins:
        raise CannotRun(f"{path} holds no pin")
    return pins


def number(text):
    if text == "":
        return None
    value = float(text)
    if math.isnan(value):
        raise ValueError(text)
    return value


def bus_groups(names):
    """u_tile0/la_in[3], u_tile0/la_in[4] ... as u_tile0/la_in[3:4]"""
    buses = defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    groups = []
    for bus, bits in sorted(buses.items()):
        if not bits:
            groups.append(bus)
            continue
        bits.sort()
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            groups.append(f"{bus}[{start}]" if start == previous else f"{bus}[{start}:{previous}]")
            if bit is not None:
                start = previous = bit
    return groups


def wrapped(label, names, width=110):
    lines, line = [], f"  {label}:"
    for group in bus_groups(names):
        if len(line) + len(group) + 1 > width:
            lines.append(line)
            line = "    "
        line += " " + group
    lines.append(line)
    return lines


def compare(args):
    view = read_pins(args.view)
    flat = read_pins(args.flat)
    if set(view) != set(flat):
        missing = sorted(set(view) ^ set(flat))
        raise CannotRun(f"the two sides time different pins, e.g. {missing[0]}")

    kinder, drops, stricter, clocks = [], [], [], []
    no_path = {"setup": [], "hold": []}
    worst = None
    transitions = []
    loads = []
    for pin in sorted(view):
        seen, truth = view[pin], flat[pin]
        if seen["clock"] or truth["clock"]:
            clocks.append(pin)
            continue
        if seen["direction"] == "input" and seen["slew"] is not None:
            transitions.append(seen["slew"])
        if seen["direction"] == "output" and seen["load"] is not None:
            loads.append(seen["load"])
        for check in ("setup", "hold"):
            if seen[check] is None and truth[check] is None:
                no_path[check].append(pin)
            elif seen[check] is None:
                drops.append((check, pin, truth[check]))
            elif truth[check] is None:
                stricter.append((check, pin))
            else:
                kindness = seen[check] - truth[check]
                entry = (kindness, check, pin, seen[check], truth[check], seen["slew"], seen["load"])
                if worst is None or kindness > worst[0]:
                    worst = entry
                if kindness > args.limit:
                    kinder.append(entry)
    if worst is None or not transitions or not loads:
        raise CannotRun("no pin has a path on both sides, or no input slew or output load was read")

    failed = bool(kinder or drops)
    compared = len(view) - len(clocks)
    lines = [
        f"view compare {args.level} {args.corner}: {len(view)} pins, {compared} compared, {len(clocks)} clock pins, "
        f"{len(no_path['setup'])} without a setup path and {len(no_path['hold'])} without a hold path on either side",
        f"view compare {args.level} {args.corner}: worst kindness {worst[0]:+.1f} ps ({worst[1]} at {worst[2]}), "
        f"input transitions {min(transitions):.1f} to {max(transitions):.1f} ps, "
        f"output loads {min(loads):.1f} to {max(loads):.1f} fF, "
        f"{len(kinder)} checks kinder by over {args.limit:g} ps, {len(drops)} paths only flat: "
        + ("FAIL" if failed else "PASS"),
    ]
    kinder.sort(reverse=True)
    for kindness, check, pin, seen, truth, slew, load in kinder[:args.show]:
        edge = f"slew {slew:.1f} ps" if slew is not None else "no slew"
        lines.append(f"  kinder {check:5} {pin:30} view {seen:8.1f}  flat {truth:8.1f}  {kindness:+6.1f} ps  {edge}"
                     + (f", load {load:.1f} fF" if view[pin]["direction"] == "output" and load is not None else ""))
    if len(kinder) > args.show:
        lines.append(f"  ... and {len(kinder) - args.show} more kinder checks in {args.report}")
    for check, pin, truth in drops[:args.show]:
        lines.append(f"  only flat {check:5} {pin:30} flat {truth:8.1f}: the view has no such path")
    lines.extend(wrapped("clock pins, not compared since the view keeps no path inside", clocks))
    neither = sorted(set(no_path["setup"]) & set(no_path["hold"]))
    if neither:
        lines.extend(wrapped("no path on either side", neither))
    for check in ("setup", "hold"):
        alone = sorted(set(no_path[check]) - set(neither))
        if alone:
            lines.extend(wrapped(f"no {check} path on either side", alone))
    for check in ("setup", "hold"):
        names = [pin for found, pin in stricter if found == check]
        if names:
            lines.extend(wrapped(f"{check} path only in the view", names))

    report = list(lines)
    report.append("  every kinder check:")
    for kindness, check, pin, seen, truth, slew, load in kinder:
        report.append(f"    {check} {pin} view {seen:.1f} flat {truth:.1f} kindness {kindness:+.1f} slew {slew} load {load}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


# Harness of the top for its own view
# The view is a Liberty cell, and the timer wants a netlist around it: a module with the same ports,
# each wired straight to the cell, so that the top's own constraints apply unchanged on both sides.

def module_ports(netlist, module):
    """[(direction, name, bits)] in declaration order, bits from the high one down, None for a scalar"""
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(module)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{netlist} holds no module {module}")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            bits = None
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
            ports.append((direction, name.strip(), bits))
    if not ports:
        raise CannotRun(f"no port of {module} in {netlist}")
    return ports


def harness(args):
    ports = module_ports(args.netlist, args.module)
    lines = [f"module {args.name} ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, bits in ports:
        width = f"[{bits[0]}:{bits[-1]}] " if bits else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {args.module} {args.instance} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", "endmodule"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    count = sum(len(bits) if bits else 1 for _, _, bits in ports)
    print(f"view compare: {args.name} wires {count} port bits of {args.module} to {args.instance}")
    return 0


# A netlist whose driver of one block pin is swapped to its weakest drive

WEAKEST = {"INV": "INVx1", "BUF": "BUFx2"}


def weaken(args):
    text = Path(args.netlist).read_text()
    instance = re.search(rf"^\s*\S+\s+{re.escape(args.instance)}\s*\((.*?)\);", text, re.S | re.M)
    if not instance:
        raise CannotRun(f"no instance {args.instance} in {args.netlist}")
    bus, bit = re.fullmatch(r"(\w+)\[(\d+)\]", args.pin).groups()
    connection = re.search(rf"\.{bus}\(\{{(.*?)\}}\)", instance.group(1), re.S)
    if not connection:
        raise CannotRun(f"{args.instance} has no {bus} bus in {args.netlist}")
    bits = [item.strip() for item in connection.group(1).split(",")]
    net = bits[len(bits) - 1 - int(bit)]
    driver = re.search(rf"^(\s*)((INV|BUF)x\w+?)(_ASAP7_75t_\w+)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\({re.escape(net)}\)\);)",
                       text, re.M)
    if not driver:
        raise CannotRun(f"net {net} on {args.instance}/{args.pin} has no inverter or buffer driver")
    weak = WEAKEST[driver.group(3)] + driver.group(4)
    text = text[:driver.start(2)] + weak + text[driver.end(4):]
    Path(args.out).write_text(text)
    print(f"view compare: {args.instance}/{args.pin} (net {net}) now driven by {weak} in place of {driver.group(2)}{driver.group(4)}")
    return 0


def loosen(args):
    text = Path(args.view).read_text()
    start = text.find(f'    pin("{args.pin}") {{')
    if start < 0:
        raise CannotRun(f"{args.view} has no pin {args.pin}")
    depth = 0
    for end in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0 and text[end] == "}":
            break
    group = text[start:end + 1]
    changed = 0

    def lower(match):
        nonlocal changed
        changed += 1
        values = ",".join(f"{float(value) - args.ps:.2f}" for value in match.group(2).split(","))
        return match.group(1) + values + match.group(3)

    parts = re.split(r"(timing_type : setup_\w+;.*?(?=timing\(\)|$))", group, flags=re.S)
    for index in range(1, len(parts), 2):
        parts[index] = re.sub(r'(")([-\d.,]+)(")', lower, parts[index])
    if changed == 0:
        raise CannotRun(f"{args.view} gives {args.pin} no setup check")
    Path(args.out).write_text(text[:start] + "".join(parts) + text[end + 1:])
    print(f"view compare: {args.pin}'s setup checks {args.ps:g} ps smaller in {args.out} ({changed} rows)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("compare", help="judge the view's slack against flat timing, pin by pin")
    step.add_argument("--level", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--view", required=True)
    step.add_argument("--flat", required=True)
    step.add_argument("--limit", type=float, default=5.0)
    step.add_argument("--show", type=int, default=12)
    step.add_argument("--report", required=True)
    step.set_defaults(run=compare)

    step = commands.add_parser("harness", help="write a netlist around the view with the same ports")
    step.add_argument("--netlist", required=True)
    step.add_argument("--module", required=True)
    step.add_argument("--name", required=True)
    step.add_argument("--instance", default="u_view")
    step.add_argument("--out", required=True)
    step.set_defaults(run=harness)

    step = commands.add_parser("loosen", help="a copy of a view whose setup checks at one pin are smaller")
    step.add_argument("--view", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--ps", type=float, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=loosen)
    step = commands.add_parser("weaken", help="swap the driver of one block pin to its weakest drive")
    step.add_argument("--netlist", required=True)
    step.add_argument("--instance", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=weaken)

    args = parser.parse_args()
    try:
        return args.run(args)
    except CannotRun as error:
        print(f"view compare: cannot run: {error}")
        return 2
    except Exception:
        traceback.print_exc()
        print("view compare: cannot run: the script stopped")
        return 2


if __name__ == "__main__":
    sys.exit(main())
