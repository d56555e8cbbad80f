#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare cells of a layout against the plan
# ==============================================================================
"""Counts the spare clusters of a DEF by cell type and floorplan area, holds
them to the plan and checks that every free spare input is tied and no free
spare output drives a functional load. Spares taken into use by a metal
change are renamed; the change's edit list names them, and they are counted
apart from the free ones.

    check_spares.py --def LAYOUT.def --lef CELLS.lef [--lef ...] [--taken EDITS.tcl] [--rst TABLE.rst]
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------
PREFIX = "spare_"
MIX = {
    "INVx2_ASAP7_75t_L": 2,
    "NAND2x1_ASAP7_75t_L": 2,
    "NOR2x1_ASAP7_75t_L": 2,
    "AOI21x1_ASAP7_75t_L": 1,
    "OAI21x1_ASAP7_75t_L": 1,
    "AOI22x1_ASAP7_75t_L": 1,
    "XOR2x2_ASAP7_75t_L": 1,
    "BUFx4_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_R": 2,
    "TIELOx1_ASAP7_75t_R": 1,
}
TIE = "TIELOx1_ASAP7_75t_R"
FLOP = "SDFHx1_ASAP7_75t_R"

# Clusters of each group, and the grid clusters of each floorplan area
GROUPS = {"grid": 77, "bank0": 2, "bank1": 2, "bank2": 2, "bank3": 2, "bank4": 2, "sack": 2, "regs": 16}
GRID_AREAS = {"south band": 26, "west band": 7, "east band": 7, "free tile": 18,
              "tile of bank 0": 4, "tile of bank 1": 4, "tile of bank 2": 3, "tile of bank 3": 4,
              "tile of bank 4": 4}

# The cells whose spread the extra clusters follow
UNITS = {f"bank{k}": f"g_bank[{k}].u_bank.u_sack_builder." for k in range(5)}
UNITS.update({"sack": "u_sack_collector.", "regs": "u_regs."})
UNIT_REACH = 10.0

# Grid clusters stand one to each square of this pitch from the core's
# corner, and count in the area of their square's centre
GRID_PITCH = 20.0

NAME = re.compile(r"^spare_([a-z]+\d*)_(\d+)_([a-z]+\d*)$")
BANK = re.compile(r"^g_bank\[(\d+)\]\.")


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------
def read_lef(paths):
    """Size and signal pins by direction of each macro."""
    sizes, pins = {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        direction = use = None
        with open(path) as text:
            for line in text:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin, direction, use = words[1], None, "SIGNAL"
                elif pin and words[0] == "DIRECTION":
                    direction = words[1]
                elif pin and words[0] == "USE":
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        if use in ("SIGNAL", "CLOCK"):
                            pins[macro][pin] = direction
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pins


def read_def(path):
    """Cells with their place, the pins of each net and the corner of the
    rows."""
    dbu = 1000
    cells = {}
    nets = {}
    corner = None
    section = None
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
            elif head in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and section is None:
                section = head
            elif section is None and head == "UNITS":
                dbu = int(words[3])
            elif section is None and head == "ROW":
                at = (int(words[3]), int(words[4]))
                corner = at if corner is None else (min(corner[0], at[0]), min(corner[1], at[1]))
            elif section == "COMPONENTS" and head == "-":
                name = words[1].replace("\\", "")
                place = words.index("(") if "(" in words else None
                at = (int(words[place + 1]), int(words[place + 2])) if place else None
                cells[name] = (words[2], at)
            elif section == "NETS":
                if head == "-":
                    current = words[1].replace("\\", "")
                    nets[current] = []
                    line = line.split("-", 1)[1]
                if current is not None:
                    cut = min([i for i in (line.find(" +"), line.find(";")) if i >= 0] or [len(line)])
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line[:cut]):
                        nets[current].append((instance.replace("\\", ""), pin))
                    if cut < len(line):
                        current = None
    if corner is None:
        sys.exit(f"FAIL {path}: no rows")
    return dbu, cells, nets, corner


# ------------------------------------------------------------------------------
# Floorplan areas
# ------------------------------------------------------------------------------
def area_finder(cells, sizes, dbu):
    tiles = defaultdict(list)
    for name, (master, at) in cells.items():
        match = BANK.match(name)
        if match and master in sizes and sizes[master][1] > 2.0 and at:
            width, height = sizes[master]
            tiles[int(match.group(1))].append((at[0], at[1], at[0] + width * dbu, at[1] + height * dbu))
    if not tiles:
        sys.exit("FAIL no bank macros in the DEF")
    tiles = {bank: (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
             for bank, boxes in tiles.items()}
    x0 = min(t[0] for t in tiles.values())
    x1 = max(t[2] for t in tiles.values())
    y0 = min(t[1] for t in tiles.values())

    def area(x, y):
        for bank, (left, bottom, right, top) in sorted(tiles.items()):
            if left <= x <= right and bottom <= y <= top:
                return f"tile of bank {bank}"
        if y < y0:
            return "south band"
        if x < x0:
            return "west band"
        if x > x1:
            return "east band"
        return "free tile"

    order = ["south band", "west band", "east band", "free tile"] + [f"tile of bank {bank}" for bank in sorted(tiles)]
    return area, order


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--taken", help="edit list of a metal change, whose renames name the spares taken")
    parser.add_argument("--rst", help="writes the table of spares by area as reStructuredText")
    args = parser.parse_args()

    sizes, pins = read_lef(args.lef)
    dbu, cells, nets, corner = read_def(args.def_file)
    failures = []
    taken = {}
    if args.taken:
        with open(args.taken) as text:
            taken = {new.replace("\\", ""): old
                     for old, new in re.findall(r"^\s*\{\{(spare_\S+)\}\s+\{(\S+)\}\}\s*$", text.read(), re.M)}
        if not taken:
            print(f"FAIL {args.taken}: no spare renamed")
            return 1

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Pins of every cell to their net, and the drivers of every net
    net_of = {}
    for net, members in nets.items():
        for instance, pin in members:
            net_of[(instance, pin)] = net

    def direction(instance, pin):
        master = cells[instance][0] if instance in cells else None
        return pins.get(master, {}).get(pin)

    def drivers(net):
        return [(i, p) for i, p in nets.get(net, []) if i != "PIN" and direction(i, p) == "OUTPUT"]

    # Clusters, each spare under its name in the plan
    spares = {name: cell for name, cell in cells.items() if name.startswith(PREFIX)}
    if not spares:
        fail("no spare cells in the DEF")
    for new, old in taken.items():
        if new not in cells:
            fail(f"{new}: taken spare {old} is not in the DEF")
        elif old in cells:
            fail(f"{old}: taken as {new}, but its old name is still in the DEF")
        else:
            spares[old] = cells[new]
    in_use = {old: new for new, old in taken.items()}
    clusters = defaultdict(dict)
    for name, (master, at) in spares.items():
        match = NAME.match(name)
        if not match:
            fail(f"{name}: name outside the spare pattern")
            continue
        if master not in pins:
            fail(f"{name}: no LEF pins for {master}")
            continue
        if at is None:
            fail(f"{name}: not placed")
            continue
        clusters[(match.group(1), int(match.group(2)))][name] = (master, at)

    area_of, area_order = area_finder(cells, sizes, dbu)
    by_area = defaultdict(Counter)
    grid_areas = Counter()
    group_counts = Counter()
    for (group, index), members in sorted(clusters.items()):
        cluster = f"{PREFIX}{group}_{index}"
        group_counts[group] += 1
        mix = Counter(master for master, _ in members.values())
        if mix != Counter(MIX):
            missing = Counter(MIX) - mix
            extra = mix - Counter(MIX)
            fail(f"{cluster}: mix differs from the plan (missing {dict(missing)}, extra {dict(extra)})")
        ties = [name for name, (master, _) in members.items() if master == TIE]
        tie = ties[0] if len(ties) == 1 else None
        if tie is None:
            continue
        x, y = members[tie][1]
        if group == "grid":
            # The site nearest a square's centre can fall on either side of
            # an area's edge, so a grid cluster counts where its square lies
            pitch = GRID_PITCH * dbu
            x = corner[0] + (x - corner[0]) // pitch * pitch + pitch / 2
            y = corner[1] + (y - corner[1]) // pitch * pitch + pitch / 2
        area = area_of(x, y)
        by_area[area]["clusters"] += 1
        for master, _ in members.values():
            by_area[area][master] += 1
        if group == "grid":
            grid_areas[area] += 1

        # The tie net carries this cluster's spare inputs and nothing else
        tie_output = [pin for pin, way in pins[TIE].items() if way == "OUTPUT"][0]
        tie_net = net_of.get((tie, tie_output))
        if tie_net is None:
            fail(f"{tie}: output on no net")
            continue
        for instance, pin in nets[tie_net]:
            if instance == tie:
                continue
            if instance not in members or instance in in_use:
                fail(f"{tie_net}: tie net reaches {instance}/{pin}, outside the cluster's free spares")

        for name, (master, _) in members.items():
            if master == TIE:
                continue
            if name in in_use:
                # A spare in use keeps its clock and scan pins, and its other
                # inputs are driven
                user = in_use[name]
                by_area[area]["taken"] += 1
                for pin, way in pins[master].items():
                    net = net_of.get((user, pin))
                    if way == "INPUT" and (net is None or not (drivers(net) or
                                                               any(i == "PIN" for i, _ in nets.get(net, [])))):
                        fail(f"{user}/{pin}: input of a spare in use is not driven")
                    if master == FLOP and pin == "CLK" and not on_clock_tree(net, nets, cells, net_of, drivers):
                        fail(f"{user}/CLK: net {net} is not a leaf of the clk_core tree")
                    if master == FLOP and pin == "SE" and upstream(net, nets, cells, net_of, drivers) != "scan_en":
                        fail(f"{user}/SE: net {net} does not come from scan_en")
                continue
            for pin, way in pins[master].items():
                net = net_of.get((name, pin))
                if way == "INPUT":
                    if net is None:
                        fail(f"{name}/{pin}: floating input")
                    elif master == FLOP and pin == "CLK":
                        if not on_clock_tree(net, nets, cells, net_of, drivers):
                            fail(f"{name}/CLK: net {net} is not a leaf of the clk_core tree")
                    elif master == FLOP and pin == "SE":
                        if upstream(net, nets, cells, net_of, drivers) != "scan_en":
                            fail(f"{name}/SE: net {net} does not come from scan_en")
                    elif master == FLOP and pin == "SI":
                        if not drivers(net) and not any(i == "PIN" for i, _ in nets[net]):
                            fail(f"{name}/SI: net {net} has no driver")
                    elif net != tie_net:
                        fail(f"{name}/{pin}: on {net}, not on the tie net {tie_net}")
                elif way == "OUTPUT" and net is not None:
                    loads = [(i, p) for i, p in nets[net] if (i, p) != (name, pin)]
                    if master == FLOP:
                        functional = [f"{i}/{p}" for i, p in loads if not scan_only(i, p, nets, cells, net_of)]
                    else:
                        functional = [f"{i}/{p}" for i, p in loads]
                    if functional:
                        fail(f"{name}/{pin}: drives {', '.join(functional[:3])}")

        # Extra clusters stand among the cells of their unit
        if group in UNITS:
            prefix = UNITS[group]
            reach = UNIT_REACH * dbu
            near = any(at and abs(at[0] - x) <= reach and abs(at[1] - y) <= reach
                       for name, (_, at) in cells.items() if name.startswith(prefix))
            if not near:
                fail(f"{cluster}: not within {UNIT_REACH} um of a cell of {prefix}")

    # Counts against the plan
    for group, planned in GROUPS.items():
        if group_counts[group] != planned:
            fail(f"group {group}: {group_counts[group]} clusters, the plan has {planned}")
    for group in set(group_counts) - set(GROUPS):
        fail(f"group {group}: {group_counts[group]} clusters outside the plan")
    for area, planned in GRID_AREAS.items():
        if grid_areas[area] != planned:
            fail(f"{area}: {grid_areas[area]} grid clusters, the plan has {planned}")
    totals = Counter(master for master, _ in spares.values())
    clusters_planned = sum(GROUPS.values())
    for master, count in MIX.items():
        if totals[master] != count * clusters_planned:
            fail(f"{master}: {totals[master]} cells, the plan has {count * clusters_planned}")

    # Table
    masters = list(MIX)
    short = [re.sub(r"_ASAP7_75t_(\w+)$", r"", master) for master in masters]
    areas = [area for area in area_order if by_area[area]["clusters"]]
    header = ["Area", "Clusters"] + short + ["Taken"]
    rows = [[area, str(by_area[area]["clusters"])] + [str(by_area[area][master]) for master in masters] +
            [str(by_area[area]["taken"])] for area in areas]
    rows.append(["total", str(sum(by_area[a]["clusters"] for a in areas))] +
                [str(sum(by_area[a][master] for a in areas)) for master in masters] +
                [str(sum(by_area[a]["taken"] for a in areas))])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if i else cell.ljust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        with open(args.rst, "w") as out:
            out.write(rule + "\n")
            out.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
            out.write(rule + "\n")
            for row in rows:
                out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
            out.write(rule + "\n")

    area = sum(sizes[master][0] * sizes[master][1] for master, _ in spares.values() if master in sizes)
    print(f"{len(clusters)} clusters, {len(spares)} spare cells, {area:.1f} um2")
    if taken:
        kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", spares[old][0]) for old in in_use)
        print(f"{len(in_use)} in use ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
              f"{len(spares) - len(in_use) - len(clusters)} free gates and flops")
    if failures:
        print(f"{len(failures)} spare checks failed")
        return 1
    print("spare cells match the plan, every free input tied" if taken else "spare cells match the plan, every input tied")
    return 0


# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------
def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def upstream(net, nets, cells, net_of, drivers):
    """The port at the end of a chain of buffers and inverters that drives
    the net, if there is one."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        ports = [p for i, p in nets.get(net, []) if i == "PIN"]
        if ports:
            return ports[0]
        sources = drivers(net)
        if len(sources) != 1:
            return None
        instance = sources[0][0]
        master = cells[instance][0]
        if not (is_buffer(master) or master.startswith("INV")):
            return None
        net = net_of.get((instance, "A"))
    return None


def on_clock_tree(net, nets, cells, net_of, drivers):
    """A leaf of the tree: driven by a buffer, through buffers from clk_core."""
    sources = drivers(net)
    if len(sources) != 1 or not is_buffer(cells[sources[0][0]][0]):
        return False
    return upstream(net, nets, cells, net_of, drivers) == "clk_core"


def scan_only(instance, pin, nets, cells, net_of, depth=0):
    """A load that serves only the chains: a scan input, a scan output port,
    or a buffer or inverter whose own loads serve only the chains."""
    if instance == "PIN":
        return pin.startswith("scan_out")
    master = cells[instance][0]
    if pin == "SI" and master.startswith("SDFH"):
        return True
    if (is_buffer(master) or master.startswith("INV")) and pin == "A" and depth < 8:
        out = net_of.get((instance, "Y"))
        return out is not None and all(scan_only(i, p, nets, cells, net_of, depth + 1)
                                       for i, p in nets[out] if (i, p) != (instance, "Y"))
    return False


if __name__ == "__main__":
    sys.exit(main())
