#!/usr/bin/env python3
"""Summarise the placed timing of mbf_tile by path class."""

import csv
import re
import sys
from pathlib import Path

CLASSES = ["sram_read", "sram_address", "lane", "accumulator", "input_port", "output_port", "all"]


def main():
    if len(sys.argv) != 3:
        print("usage: place_summary.py place_paths.tsv place_area.txt", file=sys.stderr)
        return 2
    paths, area = Path(sys.argv[1]), Path(sys.argv[2])
    rows = {(row["class"], row["check"]): row for row in csv.DictReader(paths.open(), delimiter="\t")}
    problems = [f"no {check} path of class {name}" for name in CLASSES for check in ("max", "min")
                if rows.get((name, check), {}).get("slack_ns", "none") == "none"]
    utilization = re.search(r"Design area (\d+) um\^2 (\d+)% utilization", area.read_text())
    if not utilization:
        problems.append(f"{area} has no design area line")

    print(f"{'class':<14} {'setup ns':>9} {'hold ns':>9}  worst setup path")
    for name in CLASSES:
        setup, hold = rows.get((name, "max"), {}), rows.get((name, "min"), {})
        print(f"{name:<14} {setup.get('slack_ns', '-'):>9} {hold.get('slack_ns', '-'):>9}  "
              f"{setup.get('startpoint', '-')} -> {setup.get('endpoint', '-')}")
    if utilization:
        print(f"cell and macro area {utilization[1]} um2, {utilization[2]} % of the core")
    for problem in problems:
        print(f"FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
