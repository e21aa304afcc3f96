#!/usr/bin/env python3
"""Compare the power of the virus run with that of the sustained workload, each over the whole design.

    power_compare.py --workload TILE_PREFIX TOP_PREFIX --virus TILE_PREFIX TOP_PREFIX [--signoff report.json]

Each PREFIX names the timer's report of each cell (PREFIX.instances) and its log (PREFIX.log) for one level
and run. The whole design is the top's own cells and every tile copy, each drawing the power of the tile's
run. Exits 1 when the virus does not draw more, and 2 when the check cannot run.
"""

import argparse
import json
import re
import sys
from pathlib import Path

ANNOTATED_LEAST = 95.0


class CannotRun(Exception):
    pass


def read_instances(path):
    """Total watts of each cell, from the rows of four powers and a name."""
    instances = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 5 and re.fullmatch(r"[-+\d.eE]+", words[3]):
            instances[words[4]] = float(words[3])
    if not instances:
        raise CannotRun(f"{path} holds no instance")
    return instances


def read_level(prefix):
    table_path, log_path = Path(f"{prefix}.instances"), Path(f"{prefix}.log")
    for path in (table_path, log_path):
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    log = log_path.read_text()
    annotated = re.search(r"^vcd\s+(\d+)\s*$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", log, re.M)
    copies = re.search(r"^COPIES (\d+)$", log, re.M)
    if not annotated or not unannotated or not copies:
        raise CannotRun(f"{log_path} gives no activity annotation or copy count")
    total_pins = int(annotated[1]) + int(unannotated[1])
    share = 100 * int(annotated[1]) / total_pins if total_pins else 0
    if share < ANNOTATED_LEAST:
        raise CannotRun(f"{prefix}: the run annotates {share:.1f}% of the pins, less than {ANNOTATED_LEAST:g}%")
    return {"watts": sum(read_instances(table_path).values()), "annotated": share, "copies": int(copies[1])}


def read_run(tile_prefix, top_prefix):
    tile, top = read_level(tile_prefix), read_level(top_prefix)
    if top["copies"] == 0:
        raise CannotRun(f"{top_prefix}: the top holds no tile copy")
    return {"tile": tile["watts"], "band": top["watts"], "copies": top["copies"],
            "total": top["watts"] + top["copies"] * tile["watts"], "annotated": min(tile["annotated"], top["annotated"])}


def signoff_power(path):
    """The sign-off's own power figure, the run it came from and the time it covers, or None before a
    whole run."""
    if not path or not Path(path).is_file():
        return None
    report = json.loads(Path(path).read_text())
    figures = report.get("figures", {})
    milliwatts = figures.get("power_mw")
    if milliwatts is None:
        return None
    text = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                 if item.get("name") == "total"), "")
    return milliwatts, text, figures.get("workload_ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--workload", nargs=2, required=True, metavar=("TILE", "TOP"))
    parser.add_argument("--virus", nargs=2, required=True, metavar=("TILE", "TOP"))
    parser.add_argument("--signoff", help="the top's report.json of a whole sign-off run, where one has been made")
    arguments = parser.parse_args()

    try:
        runs = {"workload": read_run(*arguments.workload), "virus": read_run(*arguments.virus)}
        signoff = signoff_power(arguments.signoff)
    except (CannotRun, ValueError, KeyError) as reason:
        print(f"power compare: cannot run: {reason}")
        return 2

    print("Each level ran as its netlist under the top's testbench, the rest as RTL, with no cell delays, so glitches are")
    print("left out. Power is the timer's at the typical corner, from that activity over the stream (first fetch handshake")
    print("to last decode handshake) and the level's parasitics, and the tile's copy u_tile0 stands for every copy.")
    print(f"{'run':10} {'total mW':>9} {'band mW':>8} {'tile mW':>8} {'copies':>6} {'annotated':>10}")
    for name, run in runs.items():
        print(f"{name:10} {1e3 * run['total']:9.3f} {1e3 * run['band']:8.3f} {1e3 * run['tile']:8.3f} "
              f"{run['copies']:6d} {run['annotated']:9.1f}%")
    ratio = runs["virus"]["total"] / runs["workload"]["total"]

    failed = []
    if ratio <= 1:
        failed.append(f"the virus draws {ratio:.3f} times the workload's power")
    if signoff:
        milliwatts, text, span = signoff
        over = f" over {span:g} ns" if span else ""
        print(f"sign-off's own power figure: {milliwatts:.3f} mW{over} ({text or 'no detail'})")
        if milliwatts <= 1e3 * runs["workload"]["total"]:
            failed.append(f"sign-off's virus power, {milliwatts:.3f} mW{over}, is not above the workload's "
                          f"{1e3 * runs['workload']['total']:.3f} mW")
    else:
        print("sign-off's own power figure: none yet (no whole run), so only this check's own virus figure is compared")
    if failed:
        print(f"power compare: FAIL ({'; '.join(failed)})")
        return 1
    print(f"power compare: PASS (the virus draws {ratio:.2f} times the workload's power)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
