#!/usr/bin/env python3
# ==============================================================================
# metal_patch.py : SATURATE patch mapped onto free spare cells
# ==============================================================================
"""Writes the edit list of the metal-only SATURATE change.

The patch is built at named nets of the base netlist and reuses its logic.
Each counter's increment is stopped between its register and the adder, the
new CTRL bit takes a spare flop, and the read data of CTRL bit 2 and of the
two changed ID bits are patched in front of the read data register. Every
patch gate is mapped onto a spare type and assigned to a free spare by its
distance to the pins that it joins, the cells on the tightest paths first.
"""

import argparse
import collections
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}

# Spare kinds by instance suffix, and the gate type of the patch that each
# serves
SPARE_KINDS = {
    "inv": "INV", "nand": "NAND2", "nor": "NOR2", "aoi": "AOI21",
    "oai": "OAI21", "mux": "AOI22", "xor": "XOR2", "buf": "BUF", "flop": "FLOP",
}
GATE_PINS = {
    "BUF": ("A",), "INV": ("A",), "NAND2": ("A", "B"), "NOR2": ("A", "B"),
    "AOI21": ("A1", "A2", "B"), "OAI21": ("A1", "A2", "B"), "AOI22": ("A1", "A2", "B1", "B2"),
}
SPARE_NAME = re.compile(r"^spare_(\w+?_\d+)_([a-z]+)(\d)$")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_placement(path):
    places = {}
    scale = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return places


def read_upper_nets(path, top_layer):
    """Nets whose base wiring uses a metal layer above the patch's top
    layer. Touching one reroutes it whole, so its upper layers change."""
    top = int(top_layer.lstrip("M"))
    upper = set()
    in_nets = False
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                for layer in re.findall(r"\bM(\d)\b", line):
                    if int(layer) > top:
                        upper.add(name)
    return upper


def read_block(path):
    taps = {}
    settings = {}
    names = {"metal_reach": "reach", "metal_saturate_loads": "saturate_loads", "metal_own_top": "own_top"}
    layers = None
    for line in open(path):
        match = re.match(r"\s*set metal_tap\((\w+)\)\s+(\{[^}]*\}|\S+)", line)
        if match:
            value = match.group(2).strip("{}").split()
            taps[match.group(1)] = value[0] if len(value) == 1 else tuple(value)
        match = re.match(r"\s*set ::block\(metal_layers\)\s+M\d+-(M\d+)", line)
        if match:
            layers = match.group(1)
        match = re.match(r"\s*set (metal_\w+)\s+([0-9.]+)\s*$", line)
        if match and match.group(1) in names:
            settings[names[match.group(1)]] = float(match.group(2))
    missing = [name for name, key in names.items() if key not in settings]
    if missing:
        sys.exit("metal_patch: the block file lacks " + " ".join(missing))
    if layers is None:
        sys.exit("metal_patch: the block file gives no metal_layers")
    settings["saturate_loads"] = int(settings["saturate_loads"])
    settings["top_layer"] = layers
    return taps, settings


def read_slack(path):
    slack = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            endpoint, value = line.rstrip("\n").split("\t")
            name, _, pin = endpoint.rpartition("/")
            if pin == "D":
                slack[name] = float(value)
    return slack


# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        return self.cells[name][1][pin]

    def functional_leaves(self, net, inverted, chain=None):
        """Loads of a register output through inverters and buffers that feed
        nothing but logic, and the nets of that tree with their polarity.
        Scan inputs are left out; an inverter or buffer that also drives a
        scan input is kept and its other loads are taken."""
        leaves = []
        if chain is None:
            chain = {}
        chain[net] = inverted
        for name, pin in self.loads[net]:
            master = self.master(name)
            if pin == "SI":
                continue
            if master.startswith(("INV", "BUF")):
                out = self.pin_net(name, "Y")
                leaves += self.functional_leaves(out, inverted ^ master.startswith("INV"), chain)[0]
            else:
                leaves.append((name, pin, inverted))
        return leaves, chain


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def nearest_net(netlist, places, nets, point):
    def far(net):
        names = [netlist.driver[net][0]] + [name for name, _ in netlist.loads[net]]
        return min(abs(places[name][0] - point[0]) + abs(places[name][1] - point[1]) for name in names)
    return min(nets, key=far, default=None)


def check_driver(netlist, net, prefixes, role):
    if net not in netlist.driver:
        sys.exit(f"metal_patch: tap {role} ({net}) has no driver")
    name, _ = netlist.driver[net]
    if not netlist.master(name).startswith(prefixes):
        sys.exit(f"metal_patch: tap {role} ({net}) is driven by {netlist.master(name)}, not {prefixes}")


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
class Patch:
    def __init__(self):
        self.gates = []
        self.moves = []
        self.flop = None

    def gate(self, kind, role, inputs, output, slack):
        self.gates.append({"kind": kind, "role": role, "inputs": inputs, "output": output, "slack": slack})
        return output

    def move(self, name, pin, net):
        self.moves.append((name, pin, net))


def build_patch(netlist, places, taps, slack, own_top_slack, upper, fallback=frozenset()):
    """Roles in fallback use the second form of their gate, for a type that
    has no free spare within reach."""
    patch = Patch()
    cells = netlist.cells

    check_driver(netlist, taps["ctrl_hold"], ("OA21",), "ctrl_hold")
    check_driver(netlist, taps["ctrl_load"], ("INV",), "ctrl_load")
    check_driver(netlist, taps["core_reset_n"], ("BUF",), "core_reset_n")
    check_driver(netlist, taps["write_data_2_n"], ("SDFH",), "write_data_2_n")
    for role in ("not_id", "not_params", "not_ctrl", "read_1_and", "read_2_and"):
        check_driver(netlist, taps[role], ("OR", "NAND", "AND"), role)

    # SATURATE register and its true value
    saturate_n = "metal_saturate_q_n"
    saturate = patch.gate("INV", "saturate", {"A": saturate_n}, "metal_saturate", 1e9)
    # The register block's reset and write data reach it on local nets in
    # inverted form; their true nets cross the die on upper layers.
    write_data = patch.gate("INV", "write_data_2", {"A": taps["write_data_2_n"]}, "metal_write_data_2", 1e9)
    reset = patch.gate("INV", "core_reset", {"A": taps["core_reset_n"]}, "metal_core_reset", 1e9)
    patch.gate("AOI22", "saturate_mux",
               {"A1": taps["ctrl_load"], "A2": write_data, "B1": taps["ctrl_hold"], "B2": saturate},
               "metal_saturate_mux_n", 1e9)
    patch.gate("NOR2", "saturate_d", {"A": "metal_saturate_mux_n", "B": reset}, "metal_saturate_d", 1e9)

    # Counters
    counters = sorted({m.group(1) for name in cells
                       for m in [re.match(r"u_regs\.(u_\w+)\.increment(\[\d+\])?\$", name)] if m})
    for counter in counters:
        top = next(name for name in cells if name.startswith(f"u_regs.{counter}.value[31]$"))
        top_n = netlist.pin_net(top, "QN")
        counter_slack = min(value for name, value in slack.items()
                            if name.startswith(f"u_regs.{counter}.value["))
        # The base's own inverter of bit 31 is small and sits by the top
        # byte, so a counter with little slack takes a spare inverter of its
        # own for the stop.
        top_base = next((netlist.pin_net(name, "Y") for name, pin in netlist.loads[top_n]
                         if netlist.master(name).startswith("INV")), None)
        top_own = []
        # Where bit 31's own net runs on upper layers, the stop takes the
        # base's inverter instead, so that the net keeps its wiring. A
        # counter with little slack can't afford that inverter's delay.
        top_kept = (top_n in upper and top_base is not None and top_base not in upper
                    and counter_slack >= own_top_slack)

        def top_true():
            if top_base is not None and (counter_slack >= own_top_slack or top_kept):
                return top_base
            if not top_own:
                top_own.append(patch.gate("INV", f"{counter}_top", {"A": top_n}, f"metal_{counter}_top",
                                          counter_slack))
            return top_own[0]
        bits = sorted((name for name in cells if re.match(rf"u_regs\.{counter}\.increment(\[\d+\])?\$", name)),
                      key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)) if "[" in name else 0)
        stop = stop_n = None
        for bit, flop in enumerate(bits):
            leaves, chain = netlist.functional_leaves(netlist.pin_net(flop, "QN"), True)
            # The tap of each polarity is the tree's net whose driver lies
            # nearest the leaves, since an increment register may sit far
            # from its adder behind buffers.
            middle = centre([places[name] for name, _, _ in leaves])
            increment_n = nearest_net(netlist, places, [net for net, inv in chain.items() if inv], middle)
            increment_true = nearest_net(netlist, places, [net for net, inv in chain.items() if not inv], middle)
            true_leaves = [leaf for leaf in leaves if not leaf[2]]
            inverted_leaves = [leaf for leaf in leaves if leaf[2]]
            role = f"{counter}_inc{bit}"
            used = used_n = None
            if true_leaves:
                if role in fallback and not top_kept:
                    if stop is None:
                        stop = patch.gate("NOR2", f"{counter}_stop", {"A": saturate_n, "B": top_n},
                                          f"metal_{counter}_stop", counter_slack)
                    used = patch.gate("NOR2", role, {"A": increment_n, "B": stop}, f"metal_{role}", counter_slack)
                else:
                    used = patch.gate("AOI21", role, {"A1": saturate, "A2": top_true(), "B": increment_n},
                                      f"metal_{role}", counter_slack)
            if inverted_leaves:
                if used:
                    used_n = patch.gate("INV", role + "_n", {"A": used}, f"metal_{role}_n", counter_slack)
                else:
                    increment = increment_true or patch.gate("INV", role + "_true", {"A": increment_n},
                                                             f"metal_{role}_true", counter_slack)
                    if role + "_n" in fallback or top_kept:
                        if stop_n is None:
                            stop_n = patch.gate("NAND2", f"{counter}_stop_n", {"A": saturate, "B": top_true()},
                                                f"metal_{counter}_stop_n", counter_slack)
                        used_n = patch.gate("NAND2", role + "_n", {"A": increment, "B": stop_n},
                                            f"metal_{role}_n", counter_slack)
                    else:
                        used_n = patch.gate("OAI21", role + "_n", {"A1": saturate_n, "A2": top_n, "B": increment},
                                            f"metal_{role}_n", counter_slack)
            for name, pin, _ in true_leaves:
                patch.move(name, pin, used)
            for name, pin, _ in inverted_leaves:
                patch.move(name, pin, used_n)

    # Read data
    name, pin = taps["read_0_term"]
    patch.move(name, pin, taps["not_params"])
    read_1 = patch.gate("NAND2", "read_1", {"A": taps["read_1_and"], "B": taps["not_id"]}, "metal_read_1", 1e9)
    patch.move(*taps["read_1_load"], read_1)
    read_2 = patch.gate("OAI21", "read_2", {"A1": taps["not_ctrl"], "A2": saturate_n, "B": taps["read_2_and"]},
                        "metal_read_2", 1e9)
    patch.move(*taps["read_2_load"], read_2)
    patch.flop = {"d": "metal_saturate_d", "qn": saturate_n}
    return patch


# ------------------------------------------------------------------------------
# Spare assignment
# ------------------------------------------------------------------------------
class NoSpare(Exception):
    def __init__(self, role, kind):
        super().__init__(f"no free {kind} within reach of the pins of {role}")
        self.role = role
        self.kind = kind


def free_spares(netlist, places):
    spares = collections.defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) == "tielo":
            continue
        kind = SPARE_KINDS[match.group(2)]
        spares[kind].append(name)
    return spares


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def assign(netlist, places, patch, reach):
    spares = free_spares(netlist, places)
    taken = {}
    where = {}

    # SATURATE reaches every counter, so its two nets are long by nature and
    # are left out of the reach of the gates that it feeds.
    broadcast = {patch.flop["qn"], "metal_saturate"}

    # A base net is joined where it comes nearest: at its driver or at any of
    # its loads, which its wiring reaches now. Each entry is a list of
    # points, of which the nearest counts.
    def net_points(net):
        return [places[netlist.driver[net][0]]] + [places[name] for name, _ in netlist.loads[net]]

    def pin_points(gate, every=False):
        points = []
        for net in gate["inputs"].values():
            if net in broadcast and not every:
                continue
            if net in netlist.driver:
                points.append(net_points(net))
            elif net in where:
                points.append([where[net]])
        for name, pin, net in patch.moves:
            if net == gate["output"]:
                points.append([places[name]])
        for other in patch.gates:
            if gate["output"] in other["inputs"].values() and "spare" in other:
                points.append([places[other["spare"]]])
        if gate["output"] == patch.flop["d"]:
            points.append([places[flop]])
        return points

    def reach_of(name, points):
        return max(min(distance(places[name], point) for point in group) for group in points)

    # The flop sits by the CTRL bits' own registers
    anchor = places[next(name for name in netlist.cells if name.startswith("u_regs.ctrl_value[0]$"))]
    flop = min(spares["FLOP"], key=lambda name: distance(places[name], anchor))
    taken[flop] = "saturate_register"
    where[patch.flop["qn"]] = places[flop]

    # Gates that drive base pins come first, the tightest paths first, and
    # each gate that feeds them follows them.
    level = {gate["output"]: 0 for gate in patch.gates
             if gate["output"] == patch.flop["d"] or any(net == gate["output"] for _, _, net in patch.moves)}
    while len(level) < len(patch.gates):
        grown = False
        for gate in patch.gates:
            users = [level[other["output"]] for other in patch.gates
                     if other["output"] in level and gate["output"] in other["inputs"].values()]
            if gate["output"] not in level and users:
                level[gate["output"]] = min(users) + 1
                grown = True
        if not grown:
            sys.exit("metal_patch: a patch gate drives nothing")
    order = sorted(patch.gates, key=lambda gate: (
        gate["output"] in broadcast, level[gate["output"]], gate["slack"]))
    for gate in order:
        points = pin_points(gate)
        if not points:
            sys.exit(f"metal_patch: gate {gate['role']} has no placed pin")
        free = [name for name in spares[gate["kind"]] if name not in taken]
        best = min(free, key=lambda name: reach_of(name, points), default=None)
        if best is None or reach_of(best, points) > reach:
            raise NoSpare(gate["role"], gate["kind"])
        taken[best] = gate["role"]
        gate["spare"] = best
        where[gate["output"]] = places[best]
    for gate in patch.gates:
        gate["reach"] = reach_of(gate["spare"], pin_points(gate, True))
    return flop, spares, taken


def copy_saturate(netlist, places, patch, spares, taken, group_size):
    """Drives SATURATE's loads from copies of its register, one for each
    group of nearby loads, each copy with an inverter where its group needs
    the true value. The spares are small flops: one of them driving every
    counter took 277 ps at SS, and with buffers SATURATE still came 80 ps
    after the increment that it stops, on paths with 60 ps to spare."""
    qn = patch.flop["qn"]
    main = next(name for name, role in taken.items() if role == "saturate_register")
    patch.gates = [gate for gate in patch.gates if gate["role"] != "saturate"]
    users = [(gate, pin) for gate in patch.gates for pin, net in gate["inputs"].items()
             if net in (qn, "metal_saturate")]
    users.sort(key=lambda item: (places[item[0]["spare"]][0], places[item[0]["spare"]][1]))
    count = math.ceil(len(users) / group_size)
    groups = [users[number * len(users) // count:(number + 1) * len(users) // count] for number in range(count)]

    # The register's own flop serves the group nearest it
    nearest = min(range(count), key=lambda number: distance(
        centre([places[gate["spare"]] for gate, _ in groups[number]]), places[main]))
    patch.flops = []
    for number, group in enumerate(groups):
        middle = centre([places[gate["spare"]] for gate, _ in group])
        if number == nearest:
            flop = main
        else:
            flop = min((name for name in spares["FLOP"] if name not in taken),
                       key=lambda name: distance(places[name], middle))
            taken[flop] = f"saturate_copy_{number}"
        output_n = f"metal_saturate_q_n_{number}"
        patch.flops.append({"spare": flop, "qn": output_n, "main": flop == main})
        inverter = None
        for gate, pin in group:
            if gate["inputs"][pin] == qn:
                gate["inputs"][pin] = output_n
                continue
            if inverter is None:
                free = [name for name in spares["INV"] if name not in taken]
                spare = min(free, key=lambda name: distance(places[name], places[flop]))
                inverter = {"kind": "INV", "role": f"saturate_{number}", "inputs": {"A": output_n},
                            "output": f"metal_saturate_{number}", "slack": 1e9, "spare": spare}
                taken[spare] = inverter["role"]
                patch.gates.append(inverter)
            gate["inputs"][pin] = inverter["output"]
    for gate in patch.gates:
        points = [places[gate["spare"]]]
        for net in gate["inputs"].values():
            for flop in patch.flops:
                if net == flop["qn"]:
                    points.append(places[flop["spare"]])
        points += [places[other["spare"]] for other in patch.gates if gate["output"] in other["inputs"].values()]
        if gate["role"].startswith("saturate_"):
            gate["reach"] = max(distance(places[gate["spare"]], point) for point in points)


# ------------------------------------------------------------------------------
# Budget and reports
# ------------------------------------------------------------------------------
def budget(netlist, places, patch, spares, reach_list):
    # The register block is where its counters and registers sit; the event
    # and increment registers lie by their sources across the die.
    block = [places[name] for name in netlist.cells
             if re.match(r"u_regs\.(u_\w+\.value|ctrl_value|access_rdata)\[", name)]
    low = (min(p[0] for p in block), min(p[1] for p in block))
    high = (max(p[0] for p in block), max(p[1] for p in block))

    def outside(point):
        dx = max(low[0] - point[0], 0, point[0] - high[0])
        dy = max(low[1] - point[1], 0, point[1] - high[1])
        return dx + dy

    need = collections.Counter(gate["kind"] for gate in patch.gates)
    need["FLOP"] += len(patch.flops)
    lines = [f"register block {low[0]:.1f} {low[1]:.1f} to {high[0]:.1f} {high[1]:.1f} um",
             "type\tneeded\t" + "\t".join(f"free within {r:g} um" for r in reach_list)]
    for kind in ("INV", "NAND2", "NOR2", "AOI21", "OAI21", "AOI22", "XOR2", "BUF", "FLOP"):
        counts = [sum(outside(places[name]) <= r for name in spares[kind]) for r in reach_list]
        lines.append(f"{kind}\t{need.get(kind, 0)}\t" + "\t".join(str(c) for c in counts))
    return lines


def dead_cells(netlist, patch):
    moved = {(name, pin) for name, pin, _ in patch.moves}
    dead = []
    for name, (master, pins) in netlist.cells.items():
        if not master.startswith(("INV", "BUF")):
            continue
        out = pins.get("Y")
        loads = netlist.loads.get(out, [])
        if loads and all((load, pin) in moved for load, pin in loads):
            dead.append(name)
    return sorted(dead)


def write_edits(path, netlist, patch):
    """Writes the connects and renames. Each copy of the SATURATE register
    keeps its scan link, so its output net keeps its name."""
    alias = {flop["qn"]: netlist.pin_net(flop["spare"], "QN") for flop in patch.flops}
    connects = []
    renames = []
    for gate in patch.gates:
        for pin, net in gate["inputs"].items():
            connects.append((gate["spare"], pin, alias.get(net, net)))
        connects.append((gate["spare"], "Y", gate["output"]))
        renames.append((gate["spare"], gate["spare"].replace("spare_", "metal_", 1)))
    for flop in patch.flops:
        connects.append((flop["spare"], "D", patch.flop["d"]))
        # The database keeps the brackets of a register's name escaped, as
        # synthesis's other registers have them
        new = "u_regs.ctrl_value\\[2\\]$_DFFE_PP_" if flop["main"] else flop["spare"].replace("spare_", "metal_", 1)
        renames.append((flop["spare"], new))
    moves = [(name, pin, alias.get(net, net)) for name, pin, net in patch.moves]
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/metal_patch.py from the base netlist; do not edit\n")
        handle.write("set metal_connects {\n")
        for name, pin, net in connects + moves:
            handle.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        handle.write("}\nset metal_renames {\n")
        for old, new in renames:
            handle.write(f"  {{{{{old}}} {{{new}}}}}\n")
        handle.write("}\n")
    return alias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist))
    places = read_placement(args.def_file)
    taps, settings = read_block(args.block)
    upper = read_upper_nets(args.def_file, settings["top_layer"])
    slack = read_slack(args.slack)

    # A gate whose type has no free spare within reach takes its second form
    fallback = set()
    while True:
        patch = build_patch(netlist, places, taps, slack, settings["own_top"], upper, frozenset(fallback))
        try:
            flop, spares, taken = assign(netlist, places, patch, settings["reach"])
            break
        except NoSpare as missing:
            if missing.role in fallback or missing.kind not in ("AOI21", "OAI21"):
                sys.exit(f"metal_patch: {missing}, and it has no second form")
            print(f"metal_patch: {missing}; {missing.role} takes its second form", flush=True)
            fallback.add(missing.role)
    copy_saturate(netlist, places, patch, spares, taken, settings["saturate_loads"])
    lines = ["Budget by cell type against the free spares near the register block"]
    lines += budget(netlist, places, patch, spares, (10.0, 20.0))
    if fallback:
        lines.append("Second forms: " + " ".join(sorted(fallback)))
    alias = write_edits(args.edits, netlist, patch)

    lines += ["", "Spares taken", "spare\ttype\tcluster\trole\tfarthest pin um"]
    cluster = lambda name: SPARE_NAME.match(name).group(1)
    for copy in patch.flops:
        role = "CTRL bit 2 register" if copy["main"] else "copy of CTRL bit 2"
        lines.append(f"{copy['spare']}\tSDFHx1\t{cluster(copy['spare'])}\t{role} (QN {alias[copy['qn']]})\t-")
    for gate in sorted(patch.gates, key=lambda gate: gate["spare"]):
        lines.append(f"{gate['spare']}\t{netlist.master(gate['spare']).split('_')[0]}\t"
                     f"{cluster(gate['spare'])}\t{gate['role']}\t{gate['reach']:.1f}")
    touched = {net for gate in patch.gates for net in gate["inputs"].values()}
    touched |= {netlist.pin_net(name, pin) for name, pin, _ in patch.moves}
    touched |= set(alias.values())
    lines += ["", f"Base nets touched that run above {settings['top_layer']} and are routed again whole"]
    lines += sorted(touched & upper)
    lines += ["", f"Moved pins: {len(patch.moves)}", "Base cells whose outputs lose every load"]
    lines += dead_cells(netlist, patch)
    longest = max(patch.gates, key=lambda gate: gate["reach"])
    lines += ["", f"Gates {len(patch.gates)}, flops {len(patch.flops)}, "
              f"longest join {longest['reach']:.1f} um ({longest['role']})"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:13]))
    print(lines[-1])


if __name__ == "__main__":
    main()
