#!/usr/bin/env python3
# ============================================================================
# layer_usage.py : routing tracks lost and used, by layer and region
# ============================================================================
"""Reads a routed DEF and, for each signal layer, rasterizes its preferred-
direction tracks. It reports the share of track length that supply wires
and stacks, routing obstructions and macro obstructions take, and the
share of the free tracks that signal wires use, over the standard-cell rows,
over the macros and in the die margin. Usage is also given in 2.16 um
squares, whose high percentiles show how full the detailed router could
pack a layer without a violation."""

import argparse
import re
import sys

import numpy

LAYERS = {"M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
SPACING = {"M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}
MACRO_OBS = {"fakeram7_64x256": ("M1", "M2", "M3", "M4"), "fakeregfile_64x64": ("M1", "M2", "M3", "M4")}
MACRO_SIZE = {"fakeram7_64x256": (33250, 46800), "fakeregfile_64x64": (8360, 28000)}
STEP = 270          # raster length along a track, in DEF units
SQUARE = 2160       # side of the squares for the usage percentiles


def parse(path):
    text = open(path).read()
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS (X|Y) (\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        if layer in LAYERS and (axis == "Y") == (LAYERS[layer] == "H"):
            tracks.setdefault(layer, set()).update(int(start) + i * int(step) for i in range(int(count)))
    vias = {}
    section = text[text.index("\nVIAS "):text.index("END VIAS")]
    for line in section.split(";"):
        match = re.search(r"- (\S+)", line)
        if not match or "CUTSIZE" not in line:
            continue
        cut = [int(v) for v in re.search(r"CUTSIZE (\d+) (\d+)", line).groups()]
        spacing = [int(v) for v in re.search(r"CUTSPACING (\d+) (\d+)", line).groups()]
        enclosure = [int(v) for v in re.search(r"ENCLOSURE (\d+) (\d+) (\d+) (\d+)", line).groups()]
        bottom, _, top = re.search(r"LAYERS (\w+) (\w+) (\w+)", line).groups()
        rows, cols = 1, 1
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", line)
        if rowcol:
            rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
        width = cols * cut[0] + (cols - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        vias[match.group(1)] = {
            bottom: (width / 2 + enclosure[0], height / 2 + enclosure[1]),
            top: (width / 2 + enclosure[2], height / 2 + enclosure[3]),
        }
    for name, bottom, top in (("VIA12", "M1", "M2"), ("VIA23", "M2", "M3"), ("VIA34", "M3", "M4"),
                              ("VIA45", "M4", "M5"), ("VIA56", "M5", "M6"), ("VIA67", "M6", "M7")):
        vias.setdefault(name, {bottom: (23, 12), top: (12, 23)})
    return text, die, tracks, vias


class Raster:
    def __init__(self, layer, die, tracks):
        self.horizontal = LAYERS[layer] == "H"
        self.tracks = numpy.array(sorted(tracks))
        self.length = die[2] if self.horizontal else die[3]
        self.cells = self.length // STEP + 1
        self.grid = numpy.zeros((len(self.tracks), self.cells), dtype=numpy.uint8)
        self.halo = SPACING[layer] + WIDTH[layer] // 2

    def mark(self, x0, y0, x1, y1, value, halo=True):
        across0, across1, along0, along1 = (y0, y1, x0, x1) if self.horizontal else (x0, x1, y0, y1)
        extra = self.halo if halo else 0
        low = numpy.searchsorted(self.tracks, across0 - extra, side="right")
        high = numpy.searchsorted(self.tracks, across1 + extra, side="left")
        if high <= low:
            return
        begin = max(int(along0) // STEP, 0)
        end = min(int(along1) // STEP + 1, self.cells)
        view = self.grid[low:high, begin:end]
        numpy.maximum(view, value, out=view)


def routes(text, section, rasters, vias, value, pad_value=None):
    body = text[text.index(f"\n{section} "):text.index(f"END {section}")]
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for statement in re.split(r"\n\s*(?:\+ ROUTED|NEW|\+ FIXED|\+ COVER)\s+", body):
        words = statement.split()
        if not words or words[0] not in WIDTH and words[0] != "M1":
            continue
        layer = words[0]
        width = WIDTH.get(layer, 18)
        if section == "SPECIALNETS" and len(words) > 1 and words[1].isdigit():
            width = max(int(words[1]), width) if int(words[1]) > 0 else width
        coordinates, previous = [], None
        for x, y in point.findall(statement.split(";")[0]):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            coordinates.append((x, y))
            previous = (x, y)
        if "RECT" in statement:
            continue
        for (ax, ay), (bx, by) in zip(coordinates, coordinates[1:]):
            if layer in rasters:
                rasters[layer].mark(min(ax, bx) - width // 2, min(ay, by) - width // 2,
                                    max(ax, bx) + width // 2, max(ay, by) + width // 2, value)
        tail = statement.split(";")[0].split()
        if coordinates and tail and tail[-1] in vias:
            x, y = coordinates[-1]
            for via_layer, (half_x, half_y) in vias[tail[-1]].items():
                if via_layer in rasters:
                    mark = pad_value if pad_value and tail[-1] == "VIA12" else value
                    rasters[via_layer].mark(x - half_x, y - half_y, x + half_x, y + half_y, mark)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, help="core box in um")
    parser.add_argument("--region", nargs=4, type=float, action="append", default=[],
                        help="box in um over the rows reported on its own, once per box")
    args = parser.parse_args()

    text, die, tracks, vias = parse(args.def_file)
    missing = [layer for layer in LAYERS if layer not in tracks]
    if missing:
        print(f"FAIL  no tracks for {missing}")
        return 1

    # Regions: 0 die margin, 1 rows, 2 macros, 3 the boxes asked for
    core = [int(v * 1000) for v in args.core]
    macros = []
    for name, master, x, y in re.findall(r"\n\s*- (\S+) (fakeram7_64x256|fakeregfile_64x64) .*?\( (\d+) (\d+) \)", text):
        width, height = MACRO_SIZE[master]
        macros.append((master, int(x), int(y), int(x) + width, int(y) + height))
    if not macros:
        print("FAIL  no macros found")
        return 1

    supply, obstruction, pad, signal = 1, 2, 3, 4
    rasters = {layer: Raster(layer, die, tracks[layer]) for layer in LAYERS}
    regions = {}
    for layer, raster in rasters.items():
        region = numpy.zeros(raster.grid.shape, dtype=numpy.uint8)
        view = Raster(layer, die, tracks[layer])
        view.mark(core[0], core[1], core[2], core[3], 1, halo=False)
        for master, x0, y0, x1, y1 in macros:
            view.mark(x0, y0, x1, y1, 2, halo=False)
            if layer in MACRO_OBS[master]:
                raster.mark(x0, y0, x1, y1, obstruction)
        for box in args.region:
            view.mark(*[int(v * 1000) for v in box], 3, halo=False)
        regions[layer] = view.grid

    blockages = text[text.index("\nBLOCKAGES "):text.index("END BLOCKAGES")]
    for layer, x0, y0, x1, y1 in re.findall(r"LAYER (\w+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
        if layer in rasters:
            rasters[layer].mark(int(x0), int(y0), int(x1), int(y1), obstruction)
    routes(text, "SPECIALNETS", rasters, vias, supply)
    routes(text, "NETS", rasters, {name: shapes for name, shapes in vias.items() if name.startswith("VIA")}, signal, pad)

    print(f"{'layer':5s} {'region':7s} {'tracks':>9s} {'supply':>7s} {'obstr':>7s} {'used':>7s} "
          f"{'pads':>6s} {'p90':>6s} {'p99':>6s} {'max':>6s}  (shares of track length; used, pin pads and the percentiles of free tracks)")
    for layer, raster in rasters.items():
        grid = raster.grid
        for code, label in ((1, "rows"), (2, "macros"), (0, "margin"), (3, "boxes")):
            mask = regions[layer] == code
            total = mask.sum()
            if total == 0:
                continue
            lost_supply = ((grid == supply) & mask).sum() / total
            lost_obstruction = ((grid == obstruction) & mask).sum() / total
            free = mask & (grid != supply) & (grid != obstruction)
            used = (((grid == signal) | (grid == pad)) & mask).sum() / max(free.sum(), 1)
            pads = ((grid == pad) & mask).sum() / max(free.sum(), 1)
            # Squares of SQUARE x SQUARE
            per_track = SQUARE / (numpy.median(numpy.diff(raster.tracks)))
            rows_per = max(int(round(per_track)), 1)
            cols_per = SQUARE // STEP
            shares = []
            for r in range(0, grid.shape[0] - rows_per + 1, rows_per):
                for c in range(0, grid.shape[1] - cols_per + 1, cols_per):
                    block_free = free[r:r + rows_per, c:c + cols_per]
                    if block_free.sum() < 0.5 * rows_per * cols_per or not mask[r:r + rows_per, c:c + cols_per].all():
                        continue
                    shares.append((grid[r:r + rows_per, c:c + cols_per][block_free] >= pad).mean())
            p90, p99, top = (numpy.percentile(shares, 90), numpy.percentile(shares, 99), max(shares)) if shares else (0, 0, 0)
            print(f"{layer:5s} {label:7s} {total:9d} {100 * lost_supply:6.1f}% {100 * lost_obstruction:6.1f}% {100 * used:6.1f}% "
                  f"{100 * pads:5.1f}% {100 * p90:5.1f}% {100 * p99:5.1f}% {100 * top:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
