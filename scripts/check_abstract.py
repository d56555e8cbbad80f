#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : LEF abstract against the layout and floorplan rules
# ============================================================================
"""Holds the LEF abstract of a block to the die of its DEF, the pin edges
and layers of the floorplan, supply pins on M9 and the reserved M7 tracks."""

import argparse
import bisect
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------
PIN_RULES = [
    (("arr_", "plc_", "fls_"), "west", {"M4", "M6"}),
    (("sack_", "rsp_"), "east", {"M4", "M6"}),
    (("cfg_", "clk_", "rst_", "scan_"), "south", {"M5"}),
]
CORNER_KEEP_OUT_UM = 5.0
SUPPLY_LAYER = "M9"
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
TOLERANCE_UM = 0.0005
LISTED_TRACKS = 20


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, name, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures.append(name)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"pins": {}, "obstructions": defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS" and pin is None and not in_obs:
                macro["class"] = words[1]
            elif key == "FOREIGN":
                macro["foreign"] = tuple(float(w) for w in words[2:4])
            elif key == "ORIGIN":
                macro["origin"] = tuple(float(w) for w in words[1:3])
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obs = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(w) for w in words[-4:])
                if in_obs:
                    macro["obstructions"][layer].append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] == pin["name"]:
                    pin = None
                elif words[1] == macro.get("name"):
                    break
            elif key == "END" and in_obs:
                in_obs = False
    return macro


def read_def(path):
    design = {"pins": {}, "tracks": {}}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", stripped)][:4]
                elif stripped.startswith("TRACKS"):
                    words = stripped.split()
                    design["tracks"][(words[1], words[-2])] = (int(words[2]), int(words[4]), int(words[6]))
                elif stripped.startswith("PINS "):
                    section = "PINS"
                continue
            if stripped.startswith("END PINS"):
                break
            statement += " " + stripped
            if stripped.endswith(";"):
                match = re.match(r"- (\S+) ", statement.strip())
                if match:
                    layers = set(re.findall(r"\+ LAYER (\S+)", statement))
                    design["pins"][match.group(1)] = layers
                statement = ""
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def pin_rule(name):
    for prefixes, edge, layers in PIN_RULES:
        if name.startswith(prefixes):
            return edge, layers
    return None, None


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0) < TOLERANCE_UM:
        edges.append("west")
    if abs(x1 - width) < TOLERANCE_UM:
        edges.append("east")
    if abs(y0) < TOLERANCE_UM:
        edges.append("south")
    if abs(y1 - height) < TOLERANCE_UM:
        edges.append("north")
    return edges


def check_outline(report, macro, design):
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / dbu, (y1 - y0) / dbu
    size = macro.get("size")
    report.check(size is not None and abs(size[0] - width) < TOLERANCE_UM and abs(size[1] - height) < TOLERANCE_UM,
                 "size", f"LEF {size}, die {width:.3f} x {height:.3f} um")
    report.check(macro.get("class") == "BLOCK", "class", f"{macro.get('class')}")
    origin = macro.get("origin", (0.0, 0.0))
    report.check(origin == (0.0, 0.0) and (x0, y0) == (0, 0), "origin", f"LEF {origin}, die at ({x0}, {y0})")
    return width, height


def check_signal_pins(report, macro, design, width, height):
    lef_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_pins = {name for name, layers in design["pins"].items() if name not in SUPPLY_USES}
    missing = sorted(def_pins - set(lef_pins))
    extra = sorted(set(lef_pins) - def_pins)
    report.check(not missing and not extra, "pin set",
                 f"{len(lef_pins)} signal pins; missing {missing[:5]}, extra {extra[:5]}")

    misplaced = []
    by_edge = defaultdict(int)
    for name, pin in sorted(lef_pins.items()):
        edge, layers = pin_rule(name)
        if edge is None:
            misplaced.append(f"{name} belongs to no port group")
            continue
        if not pin["shapes"]:
            misplaced.append(f"{name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            if layer not in layers:
                misplaced.append(f"{name} on {layer}, expected {'/'.join(sorted(layers))}")
            if edge not in edge_of(box, width, height):
                misplaced.append(f"{name} at {box} is off the {edge} edge")
            along = (box[1], box[3], height) if edge in ("west", "east") else (box[0], box[2], width)
            if along[0] < CORNER_KEEP_OUT_UM - TOLERANCE_UM or along[1] > along[2] - CORNER_KEEP_OUT_UM + TOLERANCE_UM:
                misplaced.append(f"{name} lies within {CORNER_KEEP_OUT_UM} um of a corner")
            if name in design["pins"] and layer not in design["pins"][name]:
                misplaced.append(f"{name} on {layer} in the LEF, {sorted(design['pins'][name])} in the DEF")
        by_edge[edge] += 1
    counts = ", ".join(f"{edge} {count}" for edge, count in sorted(by_edge.items()))
    report.check(not misplaced, "pin edges and layers", f"{counts}; {len(misplaced)} faults {misplaced[:5]}")


def check_supply_pins(report, macro):
    for name, use in SUPPLY_USES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            report.check(False, f"{name} pin", "missing")
            continue
        layers = sorted({layer for layer, box in pin["shapes"]})
        report.check(pin["use"] == use and layers == [SUPPLY_LAYER], f"{name} pin",
                     f"USE {pin['use']}, {len(pin['shapes'])} shapes on {', '.join(layers) or 'no layer'}")


def reserved_tracks(design):
    track = design["tracks"].get(("X", RESERVED_LAYER))
    if track is None:
        return []
    start, count, step = track
    return [start + index * step for index in range(0, count, RESERVED_EVERY)]


def check_reserved_tracks(report, macro, design, width_um, spacing_um):
    dbu = design["dbu"]
    tracks = reserved_tracks(design)
    if not tracks:
        report.check(False, "reserved tracks", f"no {RESERVED_LAYER} track grid in the DEF")
        return

    # A track is open where a wire of the layer's width on its centre line
    # keeps the layer's spacing to every obstruction over the whole height.
    reach = width_um / 2 + spacing_um
    boxes = sorted(macro["obstructions"].get(RESERVED_LAYER, []))
    starts = [box[0] for box in boxes]
    reaches = []
    for box in boxes:
        reaches.append(max(box[2], reaches[-1]) if reaches else box[2])

    # Of the obstructions that start left of a track's far side, the one that
    # reaches furthest right decides whether the track is closed.
    closed = []
    for x in tracks:
        centre = x / dbu
        below = bisect.bisect_left(starts, centre + reach - TOLERANCE_UM)
        if below and reaches[below - 1] > centre - reach + TOLERANCE_UM:
            closed.append(centre)

    report.check(not closed, "reserved tracks",
                 f"{len(tracks) - len(closed)} of {len(tracks)} {RESERVED_LAYER} tracks open over the full height, "
                 f"{len(boxes)} obstructions on the layer")
    for centre in closed[:LISTED_TRACKS]:
        spans = sorted((b[1], b[3]) for b in boxes if b[0] < centre + reach - TOLERANCE_UM
                       and b[2] > centre - reach + TOLERANCE_UM)
        length, reached = 0.0, 0.0
        for low, high in spans:
            low = max(low, reached)
            if high > low:
                length += high - low
                reached = high
        print(f"      closed at x = {centre:.3f} um by {len(spans)} obstructions over {length:.3f} um, "
              f"y {spans[0][0]:.3f} to {max(high for low, high in spans):.3f} um")
    if len(closed) > LISTED_TRACKS:
        print(f"      and {len(closed) - LISTED_TRACKS} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--def", dest="def_path", required=True, help="layout the abstract was written from")
    parser.add_argument("--wire-width", type=float, default=0.032, help="reserved layer's wire width, um")
    parser.add_argument("--wire-spacing", type=float, default=0.032, help="reserved layer's spacing, um")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    design = read_def(args.def_path)
    report = Report()
    if "name" not in macro or "die" not in design or "dbu" not in design:
        report.check(False, "read", f"no macro in {args.lef} or no die in {args.def_path}")
        return 1

    width, height = check_outline(report, macro, design)
    check_signal_pins(report, macro, design, width, height)
    check_supply_pins(report, macro)
    check_reserved_tracks(report, macro, design, args.wire_width, args.wire_spacing)

    if report.failures:
        print(f"ABSTRACT FAIL: {', '.join(report.failures)}")
        return 1
    print(f"ABSTRACT PASS: {macro['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
