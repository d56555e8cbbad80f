#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : picture of the global router's congestion report
# ============================================================================
"""Draws the gcell edges that a global route reports over their adjusted
capacity, red by the excess in tracks, over the die with its tiles and
macros outlined and named, and prints the excess by region.

    congestion_map.py --report congestion.rpt --def placed.def --lef TECH.lef
                      --lef CELLS.lef [--lef ...] --out map.png
"""

import argparse
import re
from collections import Counter

import numpy

from draw_layout import Canvas, draw_floorplan, draw_rows, draw_title, read_def, read_lef, split_cells, write_png

ENTRY = re.compile(r"violation type: (\S+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)"
                   r"\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
FULL_SCALE = 6


def heat_colour(excess):
    level = min(excess / FULL_SCALE, 1.0)
    return (int(120 + 135 * level), int(160 * (1.0 - level)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes, _ = read_lef(args.lef)
    layout = read_def(args.def_file)
    _, macros = split_cells(layout, sizes)
    entries = [(kind, int(capacity), int(usage), int(excess), *map(float, box))
               for kind, capacity, usage, excess, *box in ENTRY.findall(open(args.report).read())]

    canvas = Canvas(layout, args.width, FULL_SCALE + 1)
    draw_rows(canvas, layout)

    # Excess over the adjusted capacity
    # Each edge is drawn at least 3 pixels wide, or a gcell would vanish.
    dbu = layout["dbu"]
    heat = numpy.zeros(canvas.die_view.shape[:2])
    for _, _, _, excess, x0, y0, x1, y1 in entries:
        left, top, right, bottom = canvas.box(round(x0 * dbu), round(y0 * dbu), round(x1 * dbu), round(y1 * dbu))
        rows = slice(max(top - canvas.top - 1, 0), bottom - canvas.top + 1)
        columns = slice(max(left - canvas.left - 1, 0), right - canvas.left + 1)
        heat[rows, columns] = numpy.maximum(heat[rows, columns], excess)
    for excess in numpy.unique(heat[heat > 0]):
        canvas.die_view[heat == excess] = heat_colour(excess)

    draw_floorplan(canvas, layout, sizes, macros, filled=False)
    total = sum(entry[3] for entry in entries)
    draw_title(canvas, layout, "global route", f"{len(entries)} edges over by {total} tracks")
    for excess in range(1, FULL_SCALE + 1):
        label = f"{excess} track{'s' if excess > 1 else ''} over"
        canvas.legend(excess - 1, label if excess < FULL_SCALE else f"{excess} or more over", heat_colour(excess))
    canvas.legend(FULL_SCALE, "against the adjusted capacity")
    write_png(args.out, canvas.image)

    regions = Counter()
    for kind, _, _, excess, x0, y0, _, _ in entries:
        regions[(kind, int(y0 // 47) * 47)] += excess
    print(f"{len(entries)} gcell edges over the adjusted capacity by {total} tracks")
    for (kind, band), excess in sorted(regions.items()):
        print(f"  {kind.lower():10s} y {band:3d} to {band + 47:3d} um: {excess} tracks")
    print(f"picture: {args.out}")


if __name__ == "__main__":
    main()
