#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of the global router's congestion report
# ============================================================================
"""Draws the gcell edges that a global route reports over their adjusted
capacity, red by the excess in tracks, over the die with its macros
outlined, and prints the excess by region.

    congestion_map.py --report congestion.rpt --def placed.def --out map.png
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

import numpy

WIDTH_PX = 800
MACRO_SIZES_UM = {"fakeram7_64x256": (33.25, 46.8), "fakeregfile_64x64": (8.36, 28.0)}
ENTRY = re.compile(r"violation type: (\S+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                   r"\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_def(path):
    die = None
    macros = []
    dbu = 1000
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [value / dbu for value in numbers[:4]]
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- \S+ (fake\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match and match.group(1) in MACRO_SIZES_UM:
                    width, height = MACRO_SIZES_UM[match.group(1)]
                    x, y = int(match.group(2)) / dbu, int(match.group(3)) / dbu
                    macros.append((x, y, x + width, y + height))
    return die, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    if die is None:
        sys.exit(f"no die area in {args.def_file}")
    entries = [(kind, int(capacity), int(usage), int(excess), *map(float, box))
               for kind, capacity, usage, excess, *box in ENTRY.findall(open(args.report).read())]

    scale = WIDTH_PX / (die[2] - die[0])
    height_px = int(round((die[3] - die[1]) * scale))
    image = numpy.zeros((height_px, WIDTH_PX, 3), dtype=numpy.uint8)
    image[:, :] = (24, 24, 32)

    def pixels(x0, y0, x1, y1):
        left = int((x0 - die[0]) * scale)
        right = max(left + 1, int((x1 - die[0]) * scale))
        top = height_px - max(1, int((y1 - die[1]) * scale))
        bottom = max(top + 1, height_px - int((y0 - die[1]) * scale))
        return slice(max(top, 0), min(bottom, height_px)), slice(max(left, 0), min(right, WIDTH_PX))

    # Macros
    for box in macros:
        rows, columns = pixels(*box)
        image[rows, columns] = (70, 70, 90)

    # Excess over the adjusted capacity
    heat = numpy.zeros((height_px, WIDTH_PX))
    # Each edge is drawn at least 3 pixels wide, or a gcell would vanish.
    grow = 1.5 / scale
    for _, _, _, excess, x0, y0, x1, y1 in entries:
        rows, columns = pixels(x0 - grow, y0 - grow, x1 + grow, y1 + grow)
        heat[rows, columns] = numpy.maximum(heat[rows, columns], excess)
    if heat.max() > 0:
        level = numpy.clip(heat / 6.0, 0.0, 1.0)
        hot = heat > 0
        image[hot, 0] = (120 + 135 * level[hot]).astype(numpy.uint8)
        image[hot, 1] = (160 * (1.0 - level[hot])).astype(numpy.uint8)
        image[hot, 2] = 0

    # Macro outlines and die edge
    for x0, y0, x1, y1 in macros + [tuple(die)]:
        rows, columns = pixels(x0, y0, x1, y1)
        image[rows.start, columns] = (200, 200, 200)
        image[rows.stop - 1, columns] = (200, 200, 200)
        image[rows, columns.start] = (200, 200, 200)
        image[rows, columns.stop - 1] = (200, 200, 200)

    write_png(args.out, image)

    regions = Counter()
    for kind, _, _, excess, x0, y0, _, _ in entries:
        regions[(kind, int(y0 // 47) * 47)] += excess
    total = sum(entry[3] for entry in entries)
    print(f"{len(entries)} gcell edges over the adjusted capacity by {total} tracks")
    for (kind, band), excess in sorted(regions.items()):
        print(f"  {kind.lower():10s} y {band:3d} to {band + 47:3d} um: {excess} tracks")
    print(f"picture: {args.out}")


if __name__ == "__main__":
    main()
