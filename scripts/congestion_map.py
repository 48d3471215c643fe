#!/usr/bin/env python3
"""Summarize global-route congestion and draw routing demand per gcell as a PNG."""

import argparse
import re
import struct
import sys
import zlib

HORIZONTAL = ("Metal3", "Metal5")
VERTICAL = ("Metal2", "Metal4")
BLOCKED_BY_MACRO = ("Metal2", "Metal3", "Metal4")


def read_overflow(log_path):
    """Rows of the router's final congestion table: layer, resource, demand, usage, overflow."""
    text = open(log_path).read()
    start = text.rfind("Final congestion report")
    if start < 0:
        raise SystemExit(f"congestion_map: {log_path} has no final congestion report")
    rows = []
    for line in text[start:].splitlines()[3:]:
        match = re.match(r"(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if match:
            rows.append((match[1], int(match[2]), int(match[3]), float(match[4]), int(match[7])))
            if match[1] == "Total":
                break
    if not rows or rows[-1][0] != "Total":
        raise SystemExit(f"congestion_map: cannot read the congestion table in {log_path}")
    return rows


def read_guides(path):
    """Per-layer guide boxes in DEF units."""
    boxes = []
    with open(path) as guides:
        for line in guides:
            fields = line.split()
            if len(fields) == 5 and fields[4].startswith("Metal"):
                boxes.append((*map(int, fields[:4]), fields[4]))
    if not boxes:
        raise SystemExit(f"congestion_map: no guides in {path}")
    return boxes


def read_def(path, macro):
    """Die box, DEF units per micron and the boxes of the named macro."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = tuple(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()))
    places = re.findall(r"- \S+ " + re.escape(macro) + r"\s.*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
    return die, units, places


def read_macro_size(lef_path, macro):
    text = open(lef_path).read()
    block = text[text.index(f"MACRO {macro}"):]
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block).groups()
    return float(width), float(height)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue through green and yellow to red at full use, magenta above it."""
    if ratio > 1.0:
        return (200, 0, 200)
    stops = [(0.0, (20, 30, 90)), (0.4, (30, 150, 80)), (0.7, (230, 210, 40)), (0.9, (240, 120, 20)), (1.0, (220, 20, 20))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="global_route output with the final congestion table")
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--pitch", type=float, nargs=2, default=(0.48, 0.42), help="vertical and horizontal track pitch, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    rows = read_overflow(args.log)
    boxes = read_guides(args.guides)
    die, units, places = read_def(args.def_file, args.macro)
    macro_width, macro_height = read_macro_size(args.macro_lef, args.macro)

    # Guide boxes sit on the router's gcell grid, whose pitch is the smallest box edge.
    gcell = min(min(box[2] - box[0], box[3] - box[1]) for box in boxes)
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows_count = (die[3] - die[1] + gcell - 1) // gcell
    demand = {layer: [0] * (columns * rows_count) for layer in HORIZONTAL + VERTICAL}
    # A box of one gcell is a pin or via patch, not a track in use.
    for x0, y0, x1, y1, layer in boxes:
        if layer not in demand or (x1 - x0 == gcell and y1 - y0 == gcell):
            continue
        cells = demand[layer]
        for row in range((y0 - die[1]) // gcell, (y1 - die[1]) // gcell):
            for column in range((x0 - die[0]) // gcell, (x1 - die[0]) // gcell):
                cells[row * columns + column] += 1

    covered = [False] * (columns * rows_count)
    for x, y, orientation in places:
        width, height = (macro_height, macro_width) if orientation in ("E", "W", "FE", "FW") else (macro_width, macro_height)
        x0, y0 = int(x), int(y)
        x1, y1 = x0 + int(width * units), y0 + int(height * units)
        for row in range((y0 - die[1]) // gcell + 1, (y1 - die[1]) // gcell):
            for column in range((x0 - die[0]) // gcell + 1, (x1 - die[0]) // gcell):
                covered[row * columns + column] = True

    size_um = gcell / units
    horizontal_tracks = size_um / args.pitch[1]
    vertical_tracks = size_um / args.pitch[0]
    use = [0.0] * (columns * rows_count)
    for index in range(columns * rows_count):
        if covered[index]:
            horizontal = demand["Metal5"][index] / horizontal_tracks
            vertical = 0.0
        else:
            horizontal = (demand["Metal3"][index] + demand["Metal5"][index]) / (2 * horizontal_tracks)
            vertical = (demand["Metal2"][index] + demand["Metal4"][index]) / (2 * vertical_tracks)
        use[index] = max(horizontal, vertical)

    scale = max(1, 1600 // columns)
    width, height = columns * scale, rows_count * scale
    pixels = bytearray(width * height * 3)
    for row in range(rows_count):
        for column in range(columns):
            index = row * columns + column
            red, green, blue = (90, 90, 90) if covered[index] and use[index] < 0.05 else colour(use[index])
            for dy in range(scale):
                line = (height - 1 - (row * scale + dy)) * width
                for dx in range(scale):
                    offset = (line + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes((red, green, blue))
    write_png(args.out, pixels, width, height)

    print(f"{'layer':8} {'resource':>10} {'demand':>10} {'usage':>7} {'overflow':>9}")
    for layer, resource, used, percent, overflow in rows:
        print(f"{layer:8} {resource:10d} {used:10d} {percent:6.2f}% {overflow:9d}")
    print(f"\nguide demand per {size_um:.1f} um gcell against its tracks, worst {args.worst}")
    print("(an estimate that counts every guide as one track; the overflow above is the router's own):")
    order = sorted(range(columns * rows_count), key=lambda index: -use[index])
    for index in order[:args.worst]:
        x = die[0] / units + (index % columns + 0.5) * size_um
        y = die[1] / units + (index // columns + 0.5) * size_um
        where = "over SRAM" if covered[index] else "open"
        print(f"  x {x:7.1f}  y {y:7.1f}  {use[index] * 100:5.1f} %  {where}")
    total = rows[-1][4]
    print(f"\ntotal overflow {total}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
