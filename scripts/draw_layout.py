#!/usr/bin/env python3
# ==============================================================================
# draw_layout.py : pictures of the tiles, bands, units and wiring
# ==============================================================================
"""Draws a DEF with its macros outlined and named by bank, its signal pins on
the die edge, and either the standard cells coloured by unit (units) or the
signal wires coloured by layer (wires). Spare cells are drawn over either in
a colour of their own. Supply straps are never drawn.

    draw_layout.py --def LAYOUT.def --lef TECH.lef --lef CELLS.lef [--lef ...]
                   --out PICTURE.png [--show units|wires] [--width PX] [--title TEXT]
                   [--taken EDITS.tcl]
"""

import argparse
import math
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import numpy

# ------------------------------------------------------------------------------
# Colours and units
# ------------------------------------------------------------------------------
BACKGROUND  = (16, 16, 22)
CORE_ROWS   = (40, 42, 52)
MACRO_FILL  = (58, 64, 86)
OUTLINE     = (214, 218, 232)
TILE_LINE   = (120, 124, 150)
LABEL       = (240, 240, 244)
BAND_LABEL  = (200, 202, 214)
UNASSIGNED  = (112, 112, 120)
SPARE       = (255, 60, 160)
SPARE_RING  = (0, 0, 0)
TAKEN       = (0, 235, 255)

# Cells are matched by the hierarchical prefix that synthesis keeps in the
# register names. Banks take one colour each, from the cool end.
BANK_PATTERN = re.compile(r"^g_bank\\?\[(\d+)\\?\]\.")
BANK_COLOURS = [(60, 180, 75), (40, 130, 220), (70, 220, 220), (150, 100, 230), (180, 220, 60),
                (0, 150, 140), (120, 160, 255), (110, 200, 140)]
UNITS = [
    ("router",    "router",              (245, 130, 48),  re.compile(r"^u_router\.")),
    ("collector", "SACK collector",      (230, 50, 60),   re.compile(r"^u_sack_collector\.")),
    ("release",   "release unit",        (240, 70, 220),  re.compile(r"^u_release\.")),
    ("regs",      "register block",      (255, 225, 25),  re.compile(r"^u_regs\.")),
    ("crossing",  "crossing and resets", (250, 190, 170), re.compile(r"^u_(cfg_cdc|core_reset|cfg_reset)\.")),
    ("clock",     "clock tree",          (250, 250, 250), re.compile(r"^(clkbuf|sram_clock_buffer)")),
]
LAYERS = {"M1": (110, 120, 150), "M2": (60, 150, 230), "M3": (80, 200, 90), "M4": (240, 200, 60),
          "M5": (245, 120, 50), "M6": (230, 60, 100), "M7": (170, 100, 240)}
# Fill, taps and end caps, by master, since the change stage puts fill back
# under names of its own
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SPARE_PATTERN = re.compile(r"^(spare_[a-z]+\d*_\d+)_")
MACRO_ROLES = ("placed", "flushed", "context")

# A net of more pins than this carries a clock, reset or broadcast and
# would pull every cell it touches into one unit.
FANOUT_LIMIT = 24

# Cells at half cover or more are drawn at full strength, so rows at the
# usual density read as solid colour. Wires reach it at two thirds, so the
# routing density still shows.
CELL_GAIN = 2.0
WIRE_GAIN = 1.5


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    sizes, widths = {}, {}
    for path in paths:
        macro = layer = None
        with open(path) as text:
            for line in text:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "WIDTH" and len(words) == 3 and layer and not macro:
                    widths.setdefault(layer, float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, layer):
                    macro = layer = None
    return sizes, widths


def read_def(path, wire_widths=None):
    """Reads the outline, cells, pins and net connections, and with
    wire_widths (um by layer) the signal wires as boxes."""
    layout = {"dbu": 1000, "die": None, "rows": [], "cells": [], "pins": [], "nets": [],
              "wires": defaultdict(list)}
    half_widths = {layer: round(width * 1000 / 2) for layer, width in (wire_widths or {}).items()}
    section = None
    connections = None
    pin = None
    point_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
                section = head
            elif section is None:
                if head == "DESIGN":
                    layout["design"] = words[1]
                elif head == "UNITS":
                    layout["dbu"] = int(words[3])
                    half_widths = {layer: round(width * layout["dbu"] / 2)
                                   for layer, width in (wire_widths or {}).items()}
                elif head == "DIEAREA":
                    layout["die"] = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
                elif head == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout["rows"].append((x, y, x + count * step))
            elif section == "COMPONENTS" and head == "-" and "(" in words:
                place = words.index("(")
                layout["cells"].append((words[1], words[2], int(words[place + 1]), int(words[place + 2]),
                                        words[place + 4]))
            elif section == "PINS":
                if head == "-":
                    pin = {"name": words[1], "net": words[4], "special": "SPECIAL" in words}
                    layout["pins"].append(pin)
                elif "LAYER" in words:
                    start = words.index("LAYER")
                    pin["layer"] = words[start + 1]
                    pin["box"] = [int(word) for word in words[start + 2:] if word.lstrip("-").isdigit()][:4]
                elif "PLACED" in words or "FIXED" in words:
                    start = words.index("(")
                    pin["at"] = (int(words[start + 1]), int(words[start + 2]))
            elif section == "NETS":
                # Connections come before the first property, routing after.
                if head == "-":
                    connections = [words[1]]
                    layout["nets"].append(connections)
                    line = line.split("-", 1)[1]
                if connections is not None:
                    cut = min([index for index in (line.find(" +"), line.find(";")) if index >= 0] or [len(line)])
                    connections.extend(instance for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line[:cut]))
                    if cut < len(line):
                        connections = None
                if wire_widths and (head == "NEW" or "ROUTED" in words):
                    start = words.index("ROUTED") + 1 if "ROUTED" in words else 1
                    add_wire(layout["wires"], words[start], line, point_pattern, half_widths)
    if layout["die"] is None:
        sys.exit(f"no die area in {path}")
    return layout


def add_wire(wires, layer, line, point_pattern, half_widths):
    if layer not in half_widths:
        return
    half = half_widths[layer]
    points = []
    for x, y in point_pattern.findall(line.split("RECT")[0]):
        previous = points[-1] if points else (0, 0)
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        wires[layer].append(db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    if "RECT" in line and points:
        offsets = [int(word) for word in re.findall(r"-?\d+", line.split("RECT")[1])][:4]
        x, y = points[-1]
        wires[layer].append(db.Box(x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def unit_of(name):
    if SPARE_PATTERN.match(name):
        return "spare"
    match = BANK_PATTERN.match(name)
    if match:
        return f"bank{match.group(1)}"
    for key, _, _, pattern in UNITS:
        if pattern.match(name):
            return key
    return None


def assign_units(cells, nets):
    """Gives every cell without a unit prefix the unit of the nearest named
    cells across the netlist, by majority among equally near ones."""
    unit = {name: unit_of(name) for name, *_ in cells}
    neighbours = defaultdict(list)
    for net in nets:
        members = [name for name in net[1:] if name in unit]
        if 2 <= len(members) <= FANOUT_LIMIT:
            for name in members:
                neighbours[name].append(members)

    # Spares are tied off and lend no unit to their neighbours on the chains.
    frontier = {name for name, key in unit.items() if key and key != "spare"}
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for members in neighbours[name]:
                for other in members:
                    if unit[other] is None:
                        votes[other][unit[name]] += 1
        for name, count in votes.items():
            unit[name] = max(count, key=lambda key: (count[key], key))
        frontier = set(votes)
    return unit


# ------------------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------------------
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


def coverage(region, origin, pixel, columns, rows):
    """Share of each pixel that the region covers, top row first."""
    area = region.rasterize(origin, db.Vector(pixel, pixel), columns, rows)
    return numpy.flipud(numpy.array(area)) / float(pixel * pixel)


def smooth(share):
    # The 0.27 um rows beat against the pixel pitch, which leaves stripes
    # unless the cover is spread over the neighbouring pixels.
    padded = numpy.pad(share, 1, mode="edge")
    rows = (padded[:-2] + 2 * padded[1:-1] + padded[2:]) / 4
    return (rows[:, :-2] + 2 * rows[:, 1:-1] + rows[:, 2:]) / 4


def text_mask(string, height_px, vertical=False):
    # KLayout's default font has capitals only.
    oversample = 8
    generator = db.TextGenerator.default_generator()
    region = generator.text(string.upper(), generator.dheight() / (height_px * oversample), 1.0)
    if vertical:
        region = region.transformed(db.Trans(db.Trans.R90))
    box = region.bbox()
    region.move(-box.left + oversample, -box.bottom + oversample)
    return coverage(region, db.Point(0, 0), oversample, box.width() // oversample + 3,
                    box.height() // oversample + 3)


def blend(image, mask, top, left, colour):
    rows, columns = mask.shape
    top, left = max(top, 0), max(left, 0)
    target = image[top:top + rows, left:left + columns]
    mask = mask[:target.shape[0], :target.shape[1], None]
    target[:] = (target * (1 - mask) + numpy.array(colour) * mask).astype(numpy.uint8)


class Canvas:
    def __init__(self, layout, width_px, legend_entries):
        self.die = layout["die"]
        self.text_px = round(10 * math.sqrt(width_px / 800))
        self.edge_px = self.text_px + 2
        title_px = 3 * self.text_px
        self.legend_row = 2 * self.text_px
        die_x0, die_y0, die_x1, die_y1 = self.die
        # Pixels of a whole number of database units, as rasterize takes them
        self.pixel = -(-(die_x1 - die_x0) // (width_px - 2 * self.edge_px))
        self.columns = -(-(die_x1 - die_x0) // self.pixel)
        self.rows = -(-(die_y1 - die_y0) // self.pixel)
        self.left, self.top = self.edge_px, title_px + self.edge_px
        self.legend_top = self.top + self.rows + self.edge_px + 4
        height = self.legend_top + -(-legend_entries // 5) * self.legend_row + 4
        self.image = numpy.zeros((height, width_px, 3), dtype=numpy.uint8)
        self.image[:, :] = BACKGROUND
        self.die_view = self.image[self.top:self.top + self.rows, self.left:self.left + self.columns]
        self.origin = db.Point(die_x0, die_y0)

    def share(self, boxes):
        return coverage(db.Region(boxes).merged(), self.origin, self.pixel, self.columns, self.rows)

    def paint(self, shares, gain):
        """Lays coloured covers over the die, each pixel in the mean colour
        of what covers it and as bright as the cover."""
        painted = numpy.zeros(self.die_view.shape)
        covered = numpy.zeros(self.die_view.shape[:2])
        for colour, share in shares:
            painted += share[..., None] * numpy.array(colour)
            covered += share
        mean = painted / numpy.maximum(covered, 1e-9)[..., None]
        strength = numpy.clip(covered * gain, 0, 1)[..., None]
        self.die_view[:] = (self.die_view * (1 - strength) + mean * strength).clip(0, 255).astype(numpy.uint8)
        # Five bits a channel keep the small picture near 200 kB
        self.die_view[:] = self.die_view // 8 * 8 + 4

    def box(self, x0, y0, x1, y1):
        die_x0, die_y0 = self.die[:2]
        return (self.left + round((x0 - die_x0) / self.pixel), self.top + self.rows - round((y1 - die_y0) / self.pixel),
                self.left + round((x1 - die_x0) / self.pixel), self.top + self.rows - round((y0 - die_y0) / self.pixel))

    def outline(self, box, colour):
        left, top, right, bottom = box
        self.image[top, left:right] = colour
        self.image[bottom - 1, left:right] = colour
        self.image[top:bottom, left] = colour
        self.image[top:bottom, right - 1] = colour

    def text(self, string, x, y, colour=LABEL, scale=1.0, vertical=False, centre=True):
        """Writes a label over a dark halo, so it stays readable over cells."""
        mask = text_mask(string, round(self.text_px * scale), vertical)
        halo = mask.copy()
        for shift_y in (-1, 0, 1):
            for shift_x in (-1, 0, 1):
                halo = numpy.maximum(halo, numpy.roll(numpy.roll(mask, shift_y, 0), shift_x, 1))
        rows, columns = mask.shape
        left = int(x - columns / 2) if centre else int(x)
        top = int(y - rows / 2)
        blend(self.image, numpy.clip(halo * 1.5, 0, 0.85), top, left, BACKGROUND)
        blend(self.image, mask, top, left, colour)

    def legend(self, index, label, colour=None):
        slot = (self.image.shape[1] - 2 * self.edge_px) // 5
        left = self.edge_px + (index % 5) * slot
        centre_y = self.legend_top + (index // 5) * self.legend_row + self.legend_row // 2
        half = self.text_px // 2
        if colour:
            self.image[centre_y - half:centre_y + half, left:left + 2 * half] = colour
            left += 2 * half + 4
        self.text(label, left, centre_y, centre=False)


# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
def footprint(sizes, dbu, x, y, master, orientation):
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def split_cells(layout, sizes):
    """Standard cells and macros, without fill, taps and end caps."""
    missing = sorted({master for _, master, *_ in layout["cells"] if master not in sizes})
    if missing:
        sys.exit(f"no LEF size for {len(missing)} cells, such as {missing[0]}")
    cells = [cell for cell in layout["cells"] if not SKIPPED.match(cell[1])]
    return ([cell for cell in cells if sizes[cell[1]][1] <= 2.0],
            [cell for cell in cells if sizes[cell[1]][1] > 2.0])


def draw_rows(canvas, layout):
    row_height = round(0.27 * layout["dbu"])
    share = canvas.share([db.Box(x0, y, x1, y + row_height) for x0, y, x1 in layout["rows"]])[..., None]
    canvas.die_view[:] = (canvas.die_view * (1 - share) + numpy.array(CORE_ROWS) * share).astype(numpy.uint8)


def draw_floorplan(canvas, layout, sizes, macros, filled):
    """Outlines the tiles and macros, names the macros by bank and role and
    the bands by the floorplan's names, and outlines the die."""
    dbu = layout["dbu"]
    tiles = defaultdict(list)
    for name, master, x, y, orientation in macros:
        match = BANK_PATTERN.match(name)
        if match:
            tiles[int(match.group(1))].append(footprint(sizes, dbu, x, y, master, orientation))
    if not tiles:
        sys.exit("no bank macros in the DEF")
    tiles = {bank: (min(box[0] for box in group), min(box[1] for box in group),
                    max(box[2] for box in group), max(box[3] for box in group)) for bank, group in tiles.items()}
    for tile in tiles.values():
        left, top, right, bottom = canvas.box(*tile)
        canvas.outline((left - 2, top - 2, right + 2, bottom + 2), TILE_LINE)

    # Macros
    for name, master, x, y, orientation in macros:
        left, top, right, bottom = canvas.box(*footprint(sizes, dbu, x, y, master, orientation))
        if filled:
            canvas.image[top:bottom, left:right] = MACRO_FILL
        canvas.outline((left, top, right, bottom), OUTLINE)
        match = BANK_PATTERN.match(name)
        role = next((role for role in MACRO_ROLES if role in name), master)
        centre_x, centre_y = (left + right) / 2, (top + bottom) / 2
        if not match:
            canvas.text(name, centre_x, centre_y, vertical=right - left < bottom - top)
        elif right - left < 4 * canvas.text_px:
            canvas.text(f"{role} {match.group(1)}", centre_x, centre_y, vertical=True)
        else:
            canvas.text(f"bank {match.group(1)}", centre_x, centre_y - canvas.text_px, scale=1.2)
            canvas.text(role, centre_x, centre_y + canvas.text_px)

    # Bands
    core_x0 = min(row[0] for row in layout["rows"])
    core_x1 = max(row[2] for row in layout["rows"])
    core_y0 = min(row[1] for row in layout["rows"])
    core_y1 = max(row[1] for row in layout["rows"]) + round(0.27 * dbu)
    tiles_x0 = min(tile[0] for tile in tiles.values())
    tiles_x1 = max(tile[2] for tile in tiles.values())
    tiles_y0 = min(tile[1] for tile in tiles.values())
    bands = [("west band", (core_x0, core_y0, tiles_x0, core_y1), True),
             ("east band", (tiles_x1, core_y0, core_x1, core_y1), True),
             ("south band", (core_x0, core_y0, core_x1, tiles_y0), False)]
    # With an odd bank count the east position of the top row holds logic
    if len(tiles) % 2 and len(tiles) > 1:
        top_row, east_column = tiles[len(tiles) - 1], tiles[1]
        bands.append(("free tile", (east_column[0], top_row[1], east_column[2], core_y1), False))
    for label, box, vertical in bands:
        left, top, right, bottom = canvas.box(*box)
        canvas.text(label, (left + right) / 2, (top + bottom) / 2, colour=BAND_LABEL, vertical=vertical)

    canvas.outline((canvas.left, canvas.top, canvas.left + canvas.columns, canvas.top + canvas.rows), TILE_LINE)


def draw_spares(canvas, cells, sizes, dbu):
    """Each spare cluster as one solid box in a dark ring, at least three
    pixels across, so that it shows over cells and wires alike."""
    clusters = defaultdict(list)
    for name, master, x, y, orientation in cells:
        match = SPARE_PATTERN.match(name)
        if match:
            clusters[match.group(1)].append(footprint(sizes, dbu, x, y, master, orientation))
    for boxes in clusters.values():
        left, top, right, bottom = canvas.box(min(b[0] for b in boxes), min(b[1] for b in boxes),
                                              max(b[2] for b in boxes), max(b[3] for b in boxes))
        middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
        left, right = min(left, middle_x - 1), max(right, middle_x + 2)
        top, bottom = min(top, middle_y - 1), max(bottom, middle_y + 2)
        canvas.image[top - 1:bottom + 1, left - 1:right + 1] = SPARE_RING
        canvas.image[top:bottom, left:right] = SPARE
    return len(clusters)


def draw_taken(canvas, cells, sizes, dbu, taken):
    """Each spare in use as its own box, at least three pixels across, over
    its cluster."""
    count = 0
    for name, master, x, y, orientation in cells:
        if name not in taken:
            continue
        left, top, right, bottom = canvas.box(*footprint(sizes, dbu, x, y, master, orientation))
        middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
        left, right = min(left, middle_x - 1), max(right, middle_x + 2)
        top, bottom = min(top, middle_y - 1), max(bottom, middle_y + 2)
        canvas.image[top - 1:bottom + 1, left - 1:right + 1] = SPARE_RING
        canvas.image[top:bottom, left:right] = TAKEN
        count += 1
    return count


def draw_pins(canvas, layout, colour_of):
    # Each pin is drawn outward from the die edge, since at 84 nm it would
    # not show.
    reach = canvas.edge_px - 3
    die_left, die_top = canvas.left, canvas.top
    die_right, die_bottom = canvas.left + canvas.columns, canvas.top + canvas.rows
    for pin in layout["pins"]:
        if pin["special"] or "box" not in pin or "at" not in pin:
            continue
        x, y = pin["at"]
        x0, y0, x1, y1 = pin["box"]
        left, top, right, bottom = canvas.box(x + x0, y + y0, x + x1, y + y1)
        right, bottom = max(right, left + 1), max(bottom, top + 1)
        colour = colour_of(pin)
        if left <= die_left + 1:
            canvas.image[top:bottom, die_left - reach:die_left] = colour
        elif right >= die_right - 1:
            canvas.image[top:bottom, die_right:die_right + reach] = colour
        elif bottom >= die_bottom - 1:
            canvas.image[die_bottom:die_bottom + reach, left:right] = colour
        else:
            canvas.image[die_top - reach:die_top, left:right] = colour


def draw_title(canvas, layout, title, note):
    dbu = layout["dbu"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    canvas.text(f"{layout.get('design', '')} {title}".strip(), canvas.left, canvas.top / 2, scale=1.4, centre=False)
    size = f"die {(die_x1 - die_x0) / dbu:.2f} x {(die_y1 - die_y0) / dbu:.2f} um, {note}"
    width = text_mask(size, canvas.text_px).shape[1]
    canvas.text(size, canvas.image.shape[1] - canvas.edge_px - width, canvas.top / 2, centre=False)


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--show", choices=("units", "wires"), default="units")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--title", default="")
    parser.add_argument("--taken", help="edit list of a metal change, whose renames name the spares in use")
    args = parser.parse_args()

    sizes, widths = read_lef(args.lef)
    wire_widths = None
    if args.show == "wires":
        missing = sorted(layer for layer in LAYERS if layer not in widths)
        if missing:
            sys.exit(f"no wire width for {', '.join(missing)} in the LEF files")
        wire_widths = {layer: widths[layer] for layer in LAYERS}
    layout = read_def(args.def_file, wire_widths)
    cells, macros = split_cells(layout, sizes)
    unit = assign_units(cells, layout["nets"])
    taken = set()
    if args.taken:
        taken = set(re.findall(r"^\s*\{\{spare_\S+\}\s+\{(\S+)\}\}\s*$", open(args.taken).read(), re.M))
        if not taken:
            sys.exit(f"{args.taken}: no spare renamed")
        for name in taken:
            unit[name] = "taken"
    counts = Counter(unit[name] for name, *_ in cells)

    # Legend entries
    if args.show == "units":
        banks = sorted((key for key in counts if key and key.startswith("bank")), key=lambda key: int(key[4:]))
        legend = [(key, f"bank {key[4:]}", BANK_COLOURS[index % len(BANK_COLOURS)]) for index, key in enumerate(banks)]
        legend += [(key, label, colour) for key, label, colour, _ in UNITS]
        legend = [entry for entry in legend + [(None, "unassigned", UNASSIGNED)] if counts[entry[0]]]
    else:
        legend = [(layer, layer, colour) for layer, colour in LAYERS.items() if layout["wires"][layer]]
    if counts["spare"]:
        legend.append(("spare", "spare cells" if not taken else "free spare cells", SPARE))
    if counts["taken"]:
        legend.append(("taken", "spares in use", TAKEN))
    colours = {key: colour for key, _, colour in legend}
    canvas = Canvas(layout, args.width, len(legend) + 1)
    draw_rows(canvas, layout)

    # Cells by unit, or wires by layer
    if args.show == "units":
        boxes = defaultdict(list)
        for name, master, x, y, orientation in cells:
            if unit[name] not in ("spare", "taken"):
                boxes[unit[name]].append(db.Box(*footprint(sizes, layout["dbu"], x, y, master, orientation)))
        canvas.paint([(colours[key], smooth(canvas.share(group))) for key, group in boxes.items()], CELL_GAIN)
    else:
        canvas.paint([(colours[layer], canvas.share(layout["wires"][layer])) for layer, *_ in legend if layer in LAYERS],
                     WIRE_GAIN)

    draw_floorplan(canvas, layout, sizes, macros, filled=args.show == "units")
    spare_clusters = draw_spares(canvas, cells, sizes, layout["dbu"])
    draw_taken(canvas, cells, sizes, layout["dbu"], taken)

    # Pins by the unit or layer of their net
    if args.show == "units":
        pin_unit = {net[0]: next((unit[name] for name in net[1:] if unit.get(name)), None)
                    for net in layout["nets"] if "PIN" in net[1:]}
        draw_pins(canvas, layout, lambda pin: colours.get(pin_unit.get(pin["net"]), UNASSIGNED))
    else:
        draw_pins(canvas, layout, lambda pin: colours.get(pin.get("layer"), UNASSIGNED))

    # Title and legend
    if args.show == "units":
        draw_title(canvas, layout, args.title, f"{len(cells):,} cells")
    else:
        draw_title(canvas, layout, args.title, "signal wires")
    for index, (key, label, colour) in enumerate(legend):
        canvas.legend(index, label, colour)
        if key == "spare":
            print(f"  {label:22s} {counts[key]:9,d} cells in {spare_clusters} clusters")
            continue
        if key == "taken":
            print(f"  {label:22s} {counts[key]:9,d} cells")
            continue
        amount = counts[key] if args.show == "units" else len(layout["wires"][key])
        print(f"  {label:22s} {amount:9,d} {'cells' if args.show == 'units' else 'wire shapes'}")
    canvas.legend(len(legend), f"pins in the colour of their {'unit' if args.show == 'units' else 'layer'}")

    write_png(args.out, canvas.image)
    print(f"picture: {args.out}")


if __name__ == "__main__":
    main()
