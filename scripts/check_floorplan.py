#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of a placed layout
# ============================================================================
"""Holds a placed DEF and the flow's settings to the floorplan and scan
targets of the CASEMENT-SRE floorplan and clocking specification."""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 0.61
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
MACRO_KEEP_OUT_UM = 2.0
SLVT_CAP = 0.25
TOP_SIGNAL_LAYER = 7
RESERVED_LAYER = "M7"
RESERVED_EVERY = 3
CORE_CHAINS = 15
CHAINS = 16

PIN_RULES = [
    (("arr_", "plc_", "fls_"), "west", {"M4", "M6"}),
    (("sack_", "rsp_"), "east", {"M4", "M6"}),
    (("cfg_", "clk_", "rst_", "scan_"), "south", {"M5"}),
]

ORIENTATIONS = {
    "placed": "FN",
    "flushed": "N",
    "context": "N",
}

VIA_ON_RESERVED = re.compile(r"(?i)via_?(6_?7|7_?8)")
SYNCHRONIZER_FIRST = re.compile(r"\.stage\\?\[0\\?\]")
DRIVERS = {"GCLK": "CLK", "Y": "A"}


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
def lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {
        "components": {},
        "pins": {},
        "nets": {},
        "tracks": {},
        "blockages": defaultdict(list),
        "shapes": defaultdict(list),
    }
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif stripped.startswith("TRACKS"):
                    words = stripped.split()
                    design["tracks"][(words[1], words[-2])] = (int(words[2]), int(words[4]), int(words[6]))
                for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
        else:
            words = statement.split()
            design["components"][words[1]] = (words[2], None, None, None)
    elif section == "PINS":
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(1)), int(place.group(2))) if place else None)
    elif section in ("NETS", "SPECIALNETS"):
        name = statement.split()[1]
        if section == "NETS":
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        collect_shapes(design, statement)
    elif section == "BLOCKAGES":
        match = re.match(r"- LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            design["blockages"][match.group(1)].append(tuple(int(v) for v in match.groups()[1:]))


def collect_shapes(design, statement):
    """Records the x extent of wires and vias on the reserved layer."""
    for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+)[^()]*((?:\( [^)]* \)\s*)+)", statement):
        coordinates = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
        xs = []
        last = None
        for x, _ in coordinates:
            last = int(x) if x != "*" else last
            xs.append(last)
        via = re.search(r"\)\s*(\S+)\s*$", points.strip())
        half = int(width) // 2 if int(width) else 16
        if layer == RESERVED_LAYER or (via and VIA_ON_RESERVED.search(via.group(1))):
            design["shapes"][RESERVED_LAYER].append((min(xs) - half, max(xs) + half))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def is_macro(master):
    return master.startswith("fakeram") or master.startswith("fakeregfile")


def check_outline(report, start, sizes):
    dbu = start["dbu"]
    cell_area = 0.0
    macro_area = 0.0
    for master, *_ in start["components"].values():
        if master.startswith("TAPCELL"):
            continue
        # The outline was sized on the synthesized flops, before the scan swap.
        master = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", master)
        width, height = sizes.get(master, (0.0, 0.0))
        if is_macro(master):
            macro_area += width * height
        else:
            cell_area += width * height
    rows = [c for c in start["components"].values() if c[0].startswith("TAPCELL") and c[1] is not None]
    die = start["die"]
    margin_x = min(c[1] for c in rows) if rows else 0
    margin_y = min(c[2] for c in rows) if rows else 0
    core_width = (die[2] - die[0] - 2 * margin_x) / dbu
    core_height = (die[3] - die[1] - 2 * margin_y) / dbu
    utilization = (cell_area + macro_area) / (core_width * core_height)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{100 * utilization:.1f}% at the start (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
                 f"core {core_width:.2f} x {core_height:.2f} um)")
    aspect = core_width / core_height
    report.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect", f"width over height {aspect:.3f}")


def check_macros(report, placed, sizes):
    dbu = placed["dbu"]
    die = placed["die"]
    middle = (die[0] + die[2]) / 2
    macros = {n: c for n, c in placed["components"].items() if is_macro(c[0])}
    report.check(len(macros) > 0 and len(macros) % 3 == 0, "macro count", f"{len(macros)} macros")

    wrong = []
    for name, (master, x, y, orient) in macros.items():
        role = next((r for r in ORIENTATIONS if r in name), None)
        bank = re.search(r"\[(\d+)\\?\]", name)
        if role is None or bank is None or x is None:
            wrong.append(f"{name} unknown")
            continue
        if orient != ORIENTATIONS[role]:
            wrong.append(f"{name} {orient}")
        width = sizes[master][0] * dbu
        west = x + width / 2 < middle
        if west != (int(bank.group(1)) % 2 == 0):
            wrong.append(f"{name} in the wrong column")
    report.check(not wrong, "macro orientation and column", "; ".join(wrong[:5]) or "all as planned")

    keep_out = MACRO_KEEP_OUT_UM * dbu - 1
    boxes = []
    for master, x, y, _ in macros.values():
        width, height = sizes[master]
        boxes.append((x - keep_out, y - keep_out, x + width * dbu + keep_out, y + height * dbu + keep_out))
    inside = []
    for name, (master, x, y, _) in placed["components"].items():
        if is_macro(master) or x is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        right, top = x + width * dbu, y + height * dbu
        for box in boxes:
            if x < box[2] and right > box[0] and y < box[3] and top > box[1]:
                inside.append(name)
                break
    report.check(not inside, "macro keep-out", f"{len(inside)} cells within {MACRO_KEEP_OUT_UM} um of a macro"
                 + (f", such as {inside[0]}" if inside else ""))


def check_pins(report, placed):
    die = placed["die"]
    wrong = []
    for name, (layer, place) in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        rule = next((r for r in PIN_RULES if name.startswith(r[0])), None)
        if rule is None or place is None:
            wrong.append(f"{name} unplanned")
            continue
        _, side, layers = rule
        x, y = place
        edge = {"west": x <= die[0] + 1000, "east": x >= die[2] - 1000, "south": y <= die[1] + 1000}[side]
        if not edge or layer not in layers:
            wrong.append(f"{name} at ({x}, {y}) on {layer}")
    report.check(not wrong, "pin sides and layers", f"{len(wrong)} misplaced" + (f": {'; '.join(wrong[:4])}" if wrong else ""))


def check_layers(report, tech_file, placed):
    text = open(tech_file).read()
    match = re.search(r"set ::tech\(signal_layers\)\s+M(\d+)-M(\d+)", text)
    top = int(match.group(2)) if match else 99
    report.check(top <= TOP_SIGNAL_LAYER, "routing layers", f"signals on M{match.group(1)} to M{top}" if match else "no signal layers set")


def check_reserved(report, placed):
    track = placed["tracks"].get(("X", RESERVED_LAYER))
    if track is None:
        report.check(False, "reserved tracks", f"no {RESERVED_LAYER} tracks")
        return
    first, count, step = track
    reserved = [first + k * step for k in range(0, count, RESERVED_EVERY)]
    blocked = {(b[0] + b[2]) // 2 for b in placed["blockages"][RESERVED_LAYER]}
    unblocked = [x for x in reserved if x not in blocked]
    report.check(not unblocked, "reserved tracks blocked",
                 f"{len(reserved) - len(unblocked)} of {len(reserved)} {RESERVED_LAYER} tracks blocked")

    stride = step * RESERVED_EVERY
    taken = 0
    for low, high in placed["shapes"][RESERVED_LAYER]:
        first_hit = -(-(low - first) // stride)
        if first + first_hit * stride <= high:
            taken += 1
    report.check(taken == 0, "reserved tracks empty", f"{taken} shapes on reserved {RESERVED_LAYER} tracks")


def check_threshold(report, placed):
    cells = [c[0] for c in placed["components"].values() if re.search(r"_ASAP7_75t_(R|L|SL)$", c[0])
             and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells) if cells else 0.0
    report.check(share <= SLVT_CAP, "SLVT share", f"{100 * share:.1f}% of {len(cells)} cells")


def check_scan(report, placed):
    components = placed["components"]
    driver = {}
    loads = defaultdict(list)
    for net, pins in placed["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = components.get(inst, ("",))[0]
            output = pin in ("QN", "Q", "Y", "GCLK", "L", "H") or (is_macro(master) and pin.startswith("r"))
            if output:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, pins in placed["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def clock_port(net):
        for _ in range(64):
            pins = placed["nets"].get(net, [])
            ports = [pin for inst, pin in pins if inst == "PIN" and pin.startswith("clk_")]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            inst, pin = driver[net]
            net = net_of.get((inst, DRIVERS.get(pin, "")))
            if net is None:
                return None
        return None

    flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    plain = [n for n, c in components.items() if c[0].startswith("DFFHQN")]
    report.check(not plain, "scan swap", f"{len(flops)} scan flops, {len(plain)} plain flops")

    def downstream(net):
        """Scan inputs and ports reached from a net through buffers and inverters,
        which placement repair may put between two links of a chain."""
        scan_inputs, ports, todo, visited = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in placed["nets"].get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    scan_inputs.append(inst)
                elif pin == "A" and components.get(inst, ("",))[0].startswith(("BUF", "INV", "CKINV", "HB")):
                    todo.append(net_of.get((inst, "Y")))
        return scan_inputs, ports

    seen = set()
    problems = []
    lengths = []
    for k in range(CHAINS):
        nexts, ports = downstream(net_of.get(("PIN", f"scan_in[{k}]")))
        chain = []
        while nexts:
            if len(nexts) > 1:
                problems.append(f"chain {k} forks")
                break
            inst = nexts[0]
            if inst in seen:
                problems.append(f"chain {k} loops")
                break
            seen.add(inst)
            chain.append(inst)
            nexts, ports = downstream(net_of.get((inst, "QN")))
        if f"scan_out[{k}]" not in ports:
            problems.append(f"chain {k} does not reach scan_out[{k}]")
        if chain and SYNCHRONIZER_FIRST.search(chain[-1]):
            problems.append(f"chain {k} ends on a synchronizer's first stage")
        domain = "clk_cfg" if k == CHAINS - 1 else "clk_core"
        others = [inst for inst in chain if clock_port(net_of.get((inst, "CLK"))) != domain]
        if others:
            problems.append(f"chain {k} holds {len(others)} flops off {domain}, such as {others[0]}")
        lengths.append(len(chain))
    missing = len(flops - seen)
    if missing:
        problems.append(f"{missing} scan flops in no chain")
    report.check(not problems, "scan chains",
                 (f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops" if lengths else "none")
                 + (f"; {'; '.join(problems[:4])}" if problems else ""))

    enable_pins = [(i, p) for (i, p), n in net_of.items() if p == "SE" and components.get(i, ("",))[0].startswith("SDFH")]
    direct = [i for i, p in enable_pins if any(q == "scan_en" for j, q in placed["nets"].get(net_of[(i, p)], []) if j == "PIN")]
    report.check(not direct and enable_pins, "scan enable tree",
                 f"{len(direct)} of {len(enable_pins)} scan enables driven straight from the port")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--tech", default="flow/tech/asap7.tcl", help="technology set-up of the flow")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    report = Report()
    for path in (args.placed, args.floorplan, args.tech):
        if not os.path.exists(path):
            report.check(False, "inputs", f"{path} is missing")
            return 1
    sizes = lef_sizes(args.lef_dir)
    start = read_def(args.floorplan)
    placed = read_def(args.placed)

    check_outline(report, start, sizes)
    check_macros(report, placed, sizes)
    check_pins(report, placed)
    check_layers(report, args.tech, placed)
    check_reserved(report, placed)
    check_threshold(report, placed)
    check_scan(report, placed)

    print(f"{len(report.failures)} of the checks failed" if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
