#!/usr/bin/env python3
"""Draw the overflow of a global-route congestion report over the die, and sum it by place.

The report is the one that global_route writes with -congestion_report_file: one entry per
congested gcell with its capacity, usage, overflow, box and the nets that use it. Gcells that
lie over a macro of the given master are drawn and counted apart, since there the router has no
capacity in the blocked layers. Exit status 2 when the report or the DEF cannot be read.
"""

import argparse
import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from congestion_map import read_def, read_macro_size, write_png  # noqa: E402

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:([^\n]*)\n\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_report(path):
    """Entries of (direction, nets, capacity, usage, overflow, x0, y0, x1, y1) in um."""
    text = open(path).read()
    blocks = text.count("violation type:")
    entries = []
    for kind, sources, capacity, usage, overflow, *box in ENTRY.findall(text):
        entries.append((kind, re.findall(r"net:(\S+)", sources), int(capacity), int(usage), int(overflow),
                        *map(float, box)))
    if not entries or len(entries) != blocks:
        raise ValueError(f"{path}: read {len(entries)} of {blocks} congestion entries")
    return entries


def net_group(name):
    """A net's owner: the bank, beam or unit in its name, or 'logic' for a generated name."""
    bank = re.match(r"u_memory\.g_bank\\?\[(\d+)\\?\]", name)
    if bank:
        return f"bank {bank[1]}"
    beam = re.match(r"g_beam\\?\[(\d+)\\?\]", name)
    if beam:
        return f"beam {beam[1]}"
    if name.startswith("_") or re.match(r"net\d+$", name):
        return "logic"
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the same floorplan, for die and macros")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=0.5, help="pixels per um")
    args = parser.parse_args()

    try:
        entries = read_report(args.report)
        die, units, places = read_def(args.def_file, args.macro)
        macro_width, macro_height = read_macro_size(args.macro_lef, args.macro)
    except (OSError, ValueError, TypeError, AttributeError) as error:
        print(f"overflow_map: {error}", file=sys.stderr)
        return 2
    if not places:
        print(f"overflow_map: no {args.macro} placed in {args.def_file}", file=sys.stderr)
        return 2

    macros = []
    for x, y, orientation in places:
        width, height = (macro_height, macro_width) if orientation in ("E", "W", "FE", "FW") else (macro_width, macro_height)
        x0, y0 = int(x) / units, int(y) / units
        macros.append((x0, y0, x0 + width, y0 + height))

    def over_macro(x0, y0, x1, y1):
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        return any(a <= cx <= c and b <= cy <= d for a, b, c, d in macros)

    die_um = [value / units for value in die]
    width = max(1, int((die_um[2] - die_um[0]) * args.scale))
    height = max(1, int((die_um[3] - die_um[1]) * args.scale))
    pixels = bytearray(b"\x14\x1e\x3c" * (width * height))

    def fill(box, rgb):
        x0 = max(0, int((box[0] - die_um[0]) * args.scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die_um[0]) * args.scale)))
        y0 = max(0, int((box[1] - die_um[1]) * args.scale))
        y1 = min(height, max(y0 + 1, int((box[3] - die_um[1]) * args.scale)))
        for row in range(y0, y1):
            line = (height - 1 - row) * width
            for column in range(x0, x1):
                pixels[(line + column) * 3:(line + column) * 3 + 3] = bytes(rgb)

    for box in macros:
        fill(box, (90, 90, 90))
    totals = collections.Counter()
    groups = collections.Counter()
    layers = collections.Counter()
    for kind, nets, capacity, usage, overflow, *box in entries:
        place = "over a macro" if over_macro(*box) else "elsewhere"
        totals[place] += overflow
        layers[kind] += overflow
        if place == "over a macro":
            for name in nets:
                groups[net_group(name)] += 1
        strength = min(1.0, overflow / 4)
        fill(box, (255, int(200 * (1 - strength)), int(40 + 160 * strength)))
    write_png(args.out, pixels, width, height)

    total = sum(totals.values())
    print(f"{len(entries)} congested gcells, overflow {total}: over a macro {totals['over a macro']}, "
          f"elsewhere {totals['elsewhere']}; {dict(layers)}")
    print("nets in congested gcells over a macro, by owner: "
          + ", ".join(f"{name} {count}" for name, count in groups.most_common(10)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
