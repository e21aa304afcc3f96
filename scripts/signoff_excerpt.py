#!/usr/bin/env python3
"""Write the short excerpt of a sign-off report that runs/ keeps: the verdict, a line a check and the main figures.

    signoff_excerpt.py build/signoff/ild_top/report.json > runs/signoff-top.txt
"""

import datetime
import json
import sys
from pathlib import Path

FIGURES = ["setup_slack_ns", "hold_slack_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps", "ir_drop_pct",
           "power_mw", "placed_cells", "cell_area_um2", "utilisation_pct", "die_width_um", "die_height_um",
           "drc_violations", "router_violations", "lines_percent", "branches_percent", "mutants_percent"]
LABELS = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A", "open": "OPEN"}


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    path = Path(sys.argv[1])
    try:
        report = json.loads(path.read_text())
        checks = report["checks"]
        figures = report["figures"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as fault:
        print(f"signoff_excerpt: cannot read {path}: {fault}", file=sys.stderr)
        return 2
    if report.get("not_run"):
        print(f"signoff_excerpt: {path} is not a whole run (not run: {', '.join(report['not_run'])})", file=sys.stderr)
        return 1

    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
    print(f"Excerpt of the whole sign-off run of {report['name']} (signoff {report['version']}, report of {stamp} UTC), "
          f"written from its report.json by scripts/signoff_excerpt.py")
    print(f"verdict: {verdict}")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        label = LABELS.get(check["status"], check["status"].upper())
        print(f"{label:<5} {name:<12} {passed} of {len(items)} items passed")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        print(f"signoff_excerpt: {path} lacks the figures {', '.join(missing)}", file=sys.stderr)
        return 1
    shown = ", ".join(f"{name}={round(figures[name], 4)}" for name in FIGURES)
    print(f"figures: {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
