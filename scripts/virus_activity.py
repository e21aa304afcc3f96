#!/usr/bin/env python3
"""Judge the virus activity file by how much of the whole netlist the timer annotated from it."""

import argparse
import re
import sys
from pathlib import Path

ANNOTATED_LEAST = 95.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True, help="the activity file")
    parser.add_argument("--log", required=True, help="the timer's power run on it")
    arguments = parser.parse_args()

    saif, log_path = Path(arguments.saif), Path(arguments.log)
    for path in (saif, log_path):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"virus activity: cannot run: {path} is missing or empty")
            return 2
    with saif.open() as handle:
        head = handle.read(4096)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    timescale = re.search(r"\(TIMESCALE\s+([^)]*)\)", head)
    log = log_path.read_text()
    annotated = re.search(r"^saif\s+(\d+)\s*$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", log, re.M)
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", log, re.M)
    copies = re.search(r"^COPIES (\d+)$", log, re.M)
    if "(SAIFILE" not in head or not duration or not timescale:
        print(f"virus activity: cannot run: {saif} has no SAIF header with a duration")
        return 2
    if not annotated or not unannotated or not total or not copies:
        print(f"virus activity: cannot run: {log_path} gives no annotation, total power or copy count")
        return 2

    pins = int(annotated[1]) + int(unannotated[1])
    share = 100 * int(annotated[1]) / pins if pins else 0
    print(f"{saif}: {saif.stat().st_size / 1e6:.1f} MB, duration {duration[1]} x {timescale[1].strip()}")
    print(f"the timer annotated {annotated[1]} of {pins} pins ({share:.1f}%) of the top and {copies[1]} tiles, "
          f"which draw {1e3 * float(total[4]):.3f} mW at the typical corner over its duration")
    if share < ANNOTATED_LEAST:
        print(f"virus activity: FAIL ({share:.1f}% of the pins annotated, less than {ANNOTATED_LEAST:g}%)")
        return 1
    print("virus activity: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
