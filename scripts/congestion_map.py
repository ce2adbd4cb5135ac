#!/usr/bin/env python3
"""Picture of global-route overflow over a layout's macros and standard cells.

Usage: congestion_map.py CONGESTION_RPT DEF LEF [LEF ...] -o OUT.png [--scale PX_PER_UM]

Reads the router's congestion report (one entry per overflowing gcell edge),
the DEF's die, macros and standard cells, and the LEFs' macro sizes. Macros are
drawn grey, standard cells dark blue, and each overflowing gcell from yellow
(one track over) to red (six or more). Prints the overflow by direction and by
region, and fails on an entry, a component or a size that it cannot read.
"""

import argparse
import os
import re
import struct
import sys
import zlib


def fail(message):
    sys.exit(f"congestion_map: {message}")


# Inputs
def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_def(path, sizes, classes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not (units and die and section):
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    dbu = float(units.group(1))
    die = [int(v) / dbu for v in die.groups()]
    macros, cells = [], []
    entries = section.group(2).split(";")
    for entry in entries:
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        words = entry.split()
        master = words[2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            continue
        if master not in sizes:
            fail(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        box = (x, y, x + width, y + height)
        if classes.get(master) == "BLOCK":
            macros.append(box)
        elif not re.search(r"TAP|FILL|DECAP", master):
            cells.append(box)
    if len([e for e in entries if e.strip().startswith("-")]) != int(section.group(1)):
        fail(f"{path}: COMPONENTS count does not match its entries")
    return die, macros, cells


def read_congestion(path):
    text = open(path).read()
    pattern = re.compile(
        r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
        r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = []
    for match in pattern.finditer(text):
        kind = match.group(1)
        over = int(match.group(4))
        box = tuple(float(v) for v in match.groups()[4:8])
        edges.append((kind, over, box))
    if len(edges) != text.count("violation type:"):
        fail(f"{path}: read {len(edges)} of {text.count('violation type:')} entries")
    return edges


def final_overflow(path):
    # The last Total line of the global route's final congestion report
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / +(\d+) / +(\d+)\s*$", open(path).read(), re.M)
    if not totals:
        fail(f"{path}: no final congestion table")
    return tuple(int(value) for value in totals[-1])


def read_edges(report, grt_log):
    # The router writes no report when nothing overflows, so its log must say so.
    if os.path.exists(report):
        return read_congestion(report)
    if not grt_log:
        fail(f"{report} is missing, and no global route log was given")
    if not os.path.exists(grt_log):
        fail(f"{report} and {grt_log} are missing")
    horizontal, vertical, total = final_overflow(grt_log)
    if total or horizontal or vertical:
        fail(f"{report} is missing, but {grt_log} gives an overflow of {total} tracks")
    print(f"congestion_map: no report, and {grt_log} gives no overflow")
    return []


# PNG without libraries
def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("congestion")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--scale", type=float, default=5.0)
    parser.add_argument("--band", type=float, default=0.0, help="height of the band along the south edge, for the summary")
    parser.add_argument("--grt-log", help="global route log, read where the router wrote no report")
    parser.add_argument("--pin-band", type=float, default=0.0,
                        help="height of each pair's pin band, for a summary by spine and channel region")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lefs)
    die, macros, cells = read_def(args.def_file, sizes, classes)
    edges = read_edges(args.congestion, args.grt_log)

    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = [bytearray(b"\x10\x10\x10" * width) for _ in range(height)]

    def fill(box, color, outline=None):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height - 1, int((box[3] - die[1]) * scale))
        for y in range(y0, y1 + 1):
            row = image[height - 1 - y]
            for x in range(x0, x1 + 1):
                edge = x in (x0, x1) or y in (y0, y1)
                row[3 * x:3 * x + 3] = bytes(outline if (outline and edge) else color)

    for box in macros:
        fill(box, (90, 90, 90), (170, 170, 170))
    for box in cells:
        fill(box, (40, 60, 120))
    for kind, over, box in sorted(edges, key=lambda edge: edge[1]):
        level = min(over, 6) / 6.0
        fill(box, (255, int(230 * (1 - level)), 0))
    write_png(args.out, width, height, image)

    # Summary
    total = {}
    for kind, over, box in edges:
        total[kind] = total.get(kind, 0) + over
    print(f"congestion_map: {len(edges)} gcell edges over capacity by {sum(total.values())} tracks "
          + ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(total.items())))
    if args.band > 0:
        in_band = sum(over for kind, over, box in edges if box[1] < args.band)
        print(f"congestion_map: {in_band} of those tracks lie in the band below y = {args.band} um")
    step = 20.0
    columns = {}
    for kind, over, box in edges:
        column = int((box[0] - die[0]) // step)
        columns[column] = columns.get(column, 0) + over
    print("congestion_map: tracks over by 20 um column: "
          + " ".join(f"{int(c * step)}:{columns[c]}" for c in sorted(columns)))
    if args.pin_band > 0:
        region_summary(die, macros, edges, args.pin_band)
    print(f"congestion_map: wrote {args.out} ({width} x {height})")


# Overflow by region of the spine floorplan: the banks are the largest
# macros, in two columns, and the spine lies between them
def region_summary(die, macros, edges, pin_band):
    largest = max((box[2] - box[0]) * (box[3] - box[1]) for box in macros)
    banks = [box for box in macros if (box[2] - box[0]) * (box[3] - box[1]) > 0.99 * largest]
    middle = (die[0] + die[2]) / 2
    west = [box for box in banks if box[2] <= middle]
    east = [box for box in banks if box[0] >= middle]
    if not west or not east:
        fail("the banks stand in no two columns")
    spine = (max(box[2] for box in west), min(box[0] for box in east))
    pairs = sorted({round(box[1], 3) for box in banks})
    north = max(box[3] for box in banks)
    regions = ["foot band", "lower spine"] + [f"pin band {index}" for index in range(len(pairs))] \
        + ["upper spine", "north channel", "over the banks"]
    sums = {region: {} for region in regions}
    for kind, over, box in edges:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if y < pairs[0]:
            region = "foot band"
        elif y >= north:
            region = "north channel"
        elif not spine[0] <= x <= spine[1]:
            region = "over the banks"
        else:
            band = [index for index, south in enumerate(pairs) if south <= y < south + pin_band]
            if band:
                region = f"pin band {band[0]}"
            elif len(pairs) > 1 and y < pairs[1]:
                region = "lower spine"
            else:
                region = "upper spine"
        sums[region][kind] = sums[region].get(kind, 0) + over
    for region in regions:
        counts = sums[region]
        print(f"congestion_map: {region:15s} {sum(counts.values()):5d} tracks over, "
              f"horizontal {counts.get('Horizontal', 0)}, vertical {counts.get('Vertical', 0)}")


if __name__ == "__main__":
    main()
