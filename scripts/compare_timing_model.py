#!/usr/bin/env python3
# ============================================================================
# compare_timing_model.py : Liberty models against flat timing at the ports
# ============================================================================
"""Compares each corner's timing model of the block with the flat timing of
the final netlist on the same parasitics, by port group.

'constraints' turns the hand-off SDC into the measurement constraints: no
driving cell, and every port delay zero at its clock's pin. 'wrapper' writes
a top that holds the block as one cell, for timing the model. 'compare'
reads what port_timing.tcl measured on the netlist and on each model, and
the clock tree delays of the models, and prints the table."""

import argparse
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
GROUPS = ["arr_", "plc_", "fls_", "sack_", "rsp_", "cfg_", "scan_", "rst_"]
RESET_CLOCKS = {"rst_core_n": "clk_core", "rst_cfg_n": "clk_cfg"}
CLOCKS = ["clk_core", "clk_cfg"]


def group_of(port):
    for prefix in GROUPS:
        if port.startswith(prefix):
            return prefix
    return None


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(stream, position):
    """Reads the body of a group from after its '{' up to its '}'."""
    body = {"attributes": {}, "groups": []}
    while position < len(stream):
        word = stream[position]
        if word == "}":
            return body, position + 1
        name = word
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            body["attributes"][name] = value.strip('"')
            position += 2
            if position < len(stream) and stream[position] == ";":
                position += 1
            continue
        # name ( args ) followed by '{' for a group or ';' for a complex attribute
        arguments = []
        position += 1
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(stream[position].strip('"'))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            child, position = parse_group(stream, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            body["groups"].append(child)
        else:
            body["attributes"].setdefault(name, arguments)
            if position < len(stream) and stream[position] == ";":
                position += 1
    return body, position


def read_liberty(path):
    with open(path) as text:
        stream = tokens(text.read())
    library, _ = parse_group(stream, stream.index("{") + 1)
    return library


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


class Table:
    """A table of one variable, such as the clock tree delay by the slew at
    the clock pin."""

    def __init__(self, group, templates):
        template = templates.get(group["arguments"][0], {"variables": [], "indices": []})
        attributes = group["attributes"]
        self.variables = template["variables"]
        self.index = numbers(attributes["index_1"]) if "index_1" in attributes else \
            (template["indices"][0] if template["indices"] else [0.0])
        self.values = numbers(attributes["values"])
        if len(self.variables) > 1:
            raise ValueError(f"table {group['arguments'][0]} has {len(self.variables)} variables")

    def at(self, point):
        if len(self.index) == 1:
            return self.values[0]
        upper = next((number for number, value in enumerate(self.index) if value >= point), len(self.index) - 1)
        upper = min(max(upper, 1), len(self.index) - 1)
        lower = upper - 1
        share = (point - self.index[lower]) / (self.index[upper] - self.index[lower])
        return self.values[lower] + share * (self.values[upper] - self.values[lower])


def templates_of(library):
    templates = {}
    for group in library["groups"]:
        if group["type"] != "lu_table_template":
            continue
        attributes = group["attributes"]
        variables = [attributes[f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in attributes]
        indices = [numbers(attributes[f"index_{n}"]) for n in (1, 2, 3) if f"index_{n}" in attributes]
        templates[group["arguments"][0]] = {"variables": variables, "indices": indices}
    return templates


def model_insertion(path):
    """The clock tree delays that the model gives for each clock pin, least
    and greatest, at an ideal clock edge."""
    library = read_liberty(path)
    templates = templates_of(library)
    cell = next(group for group in library["groups"] if group["type"] == "cell")
    insertion = {}
    for pin in cell["groups"]:
        if pin["type"] != "pin":
            continue
        for timing in pin["groups"]:
            kind = timing["attributes"].get("timing_type") if timing["type"] == "timing" else None
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in timing["groups"]:
                if table["type"] == "cell_rise":
                    insertion[(pin["arguments"][0], kind[:3])] = Table(table, templates).at(0.0)
    return insertion


# ----------------------------------------------------------------------------
# Measurement constraints
# ----------------------------------------------------------------------------
def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line for line in joined.splitlines() if line.strip()]


def measurement_sdc(text):
    lines = []
    for line in statements(text):
        words = line.split()
        if words[0] in ("set_driving_cell", "current_design"):
            continue
        if words[0] in ("set_input_delay", "set_output_delay"):
            line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = re.sub(r"^(set_\w+_delay) \S+", r"\1 0", line)
        # The resets are bounded by a maximum delay from the port, which the
        # model cannot hold. They are timed here as the model times them, as
        # inputs of their own clock.
        if words[0] == "set_max_delay" and "get_ports" in line and any(reset in line for reset in RESET_CLOCKS):
            continue
        lines.append(line)
    for reset, clock in RESET_CLOCKS.items():
        for side in ("-max", "-min"):
            lines.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}] {side} -add_delay [get_ports {{{reset}}}]")
    return "\n".join(lines) + "\n"


def wrapper_netlist(netlist, block):
    """A top of the block's own ports around one instance of it."""
    declarations = []
    with open(netlist) as text:
        in_module = False
        for line in text:
            words = line.replace(";", " ").replace("(", " ").split()
            if words[:2] == ["module", block]:
                in_module = True
            elif in_module and words and words[0] in ("input", "output", "inout"):
                declarations.append((words[0], " ".join(words[1:-1]), words[-1]))
            elif declarations:
                break
    ports = [name for direction, width, name in declarations]
    lines = [f"module {block}_model ({', '.join(ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {block} u_block ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def command_wrapper(args):
    text = wrapper_netlist(args.netlist, args.block)
    if text.count(";") < 3:
        print(f"no port declarations of {args.block} in {args.netlist}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    return 0


def command_constraints(args):
    with open(args.sdc) as source:
        text = source.read()
    with open(args.out, "w") as out:
        out.write(measurement_sdc(text))
    return 0


# ----------------------------------------------------------------------------
# Measured figures
# ----------------------------------------------------------------------------
def clock_settings(sdc_text):
    period, setup, hold = {}, {}, {}
    derate = {"early": 1.0, "late": 1.0}
    for line in statements(sdc_text):
        match = re.match(r"set_timing_derate (?:-cell_delay )?-(early|late) (\S+)$", line.strip())
        if match:
            derate[match.group(1)] = float(match.group(2))
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            period[match.group(1)] = float(match.group(2))
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", line)
        if match:
            (setup if match.group(1) == "setup" else hold)[match.group(3)] = float(match.group(2))
    return period, setup, hold, derate


def measured_figures(path, sdc_text):
    """A timing session's figures in the model's terms. With every port delay
    zero at the clock's pin, an input needs setup of the period less the setup
    uncertainty and its slack, and hold of its negative hold slack less the
    hold uncertainty. An output's arrival is its clock-to-output time."""
    period, setup_uncertainty, hold_uncertainty, derate = clock_settings(sdc_text)
    figures = {"setup": {}, "hold": {}, "late": {}, "early": {}, "insertion": {}}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            clock = row["clock"]
            if row["kind"] == "input":
                if row["late"]:
                    figures["setup"][row["name"]] = period[clock] - setup_uncertainty[clock] - float(row["late"])
                if row["early"]:
                    figures["hold"][row["name"]] = -float(row["early"]) - hold_uncertainty[clock]
            elif row["kind"] == "output":
                figures["late"][row["name"]] = float(row["late"])
                figures["early"][row["name"]] = float(row["early"])
            elif row["kind"] == "sink":
                least, most = figures["insertion"].get((clock, "min")), figures["insertion"].get((clock, "max"))
                figures["insertion"][(clock, "min")] = min(float(row["early"]), least if least is not None else 1e9)
                figures["insertion"][(clock, "max")] = max(float(row["late"]), most if most is not None else -1e9)
    return figures


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Figure, its label, and whether a group's worst is its largest or its
# smallest value.
FIGURES = [
    ("setup", "input setup", max),
    ("hold", "input hold", max),
    ("late", "clock to output, latest", max),
    ("early", "clock to output, earliest", min),
]


def compare_corner(corner, model, flat):
    rows = []
    for figure, label, worst in FIGURES:
        ports = defaultdict(list)
        for name in set(model[figure]) | set(flat[figure]):
            ports[group_of(name)].append(name)
        for group in GROUPS:
            names = ports.get(group)
            if not names:
                continue
            missing = [name for name in names if name not in model[figure] or name not in flat[figure]]
            both = [name for name in names if name not in missing]
            flat_worst = worst(flat[figure][name] for name in both) if both else None
            model_worst = worst(model[figure][name] for name in both) if both else None
            differences = {name: model[figure][name] - flat[figure][name] for name in both}
            largest = max(both, key=lambda name: abs(differences[name])) if both else None
            rows.append({"corner": corner, "figure": figure, "label": label, "group": group, "ports": len(names),
                         "flat": flat_worst, "model": model_worst, "difference": differences.get(largest),
                         "port": largest, "differences": differences, "missing": missing})
    for clock in CLOCKS:
        for side in ("min", "max"):
            key = (clock, side)
            flat_value, model_value = flat["insertion"].get(key), model["insertion"].get(key)
            difference = model_value - flat_value if flat_value is not None and model_value is not None else None
            rows.append({"corner": corner, "figure": f"insertion_{side}", "label": f"insertion, {side}", "group": clock,
                         "ports": 1, "flat": flat_value, "model": model_value, "difference": difference,
                         "port": clock, "differences": {clock: difference} if difference is not None else {},
                         "missing": [] if difference is not None else [clock]})
    return rows


def extremes(row):
    """The ports of a row whose model figure lies furthest below and
    furthest above the flat one."""
    differences = row["differences"]
    if not differences:
        return None, None
    return min(differences, key=differences.get), max(differences, key=differences.get)


def number(value):
    if value is None:
        return ""
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def rst_table(rows, corners, explained):
    """One line for each figure and group, with the model's worst figure at
    each corner and its largest difference from the flat timing. An
    explained group gives the range of its ports' differences instead."""
    heads = ["Figure", "Group"] + [f"{corner.upper()} model / diff" for corner in corners]
    keyed = {(row["figure"], row["group"], row["corner"]): row for row in rows}
    lines = []
    for figure, group in dict.fromkeys((row["figure"], row["group"]) for row in rows):
        label = next(row["label"] for row in rows if row["figure"] == figure and row["group"] == group)
        cells = [label, f"``{group}``"]
        for corner in corners:
            row = keyed.get((figure, group, corner))
            if not row:
                cells.append("")
            elif (figure, group) in explained and row["differences"]:
                low, high = extremes(row)
                cells.append(f"{number(row['model'])} / {number(row['differences'][low])} to "
                             f"{number(row['differences'][high])}")
            else:
                cells.append(f"{number(row['model'])} / {number(row['difference'])}")
        lines.append(cells)
    widths = [max(len(cells[column]) for cells in [heads] + lines) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in lines]
    text.append(rule)
    return "\n".join(text) + "\n"


def command_compare(args):
    with open(args.sdc) as source:
        sdc_text = source.read()
    derate = clock_settings(sdc_text)[3]
    rows = []
    corners = []
    for corner, lib, flat_tsv, model_tsv in args.corner:
        corners.append(corner)
        model = measured_figures(model_tsv, sdc_text)
        # The model gives the tree's delay without derate, which a timer that
        # reads it applies as it does to the model's arcs.
        for (clock, side), value in model_insertion(lib).items():
            model["insertion"][(clock, side)] = value * derate["early" if side == "min" else "late"]
        rows += compare_corner(corner, model, measured_figures(flat_tsv, sdc_text))

    # An explained group is judged at each of its ports, so that a port
    # whose model asks too little is not hidden by a larger safe difference
    # at another port.
    explained = dict(args.explained)
    failures = 0
    print(f"{'corner':6} {'figure':27} {'group':9} {'ports':>5} {'flat':>9} {'model':>9} {'diff':>7}  largest at")
    for row in rows:
        over = row["difference"] is not None and abs(row["difference"]) > args.tolerance
        bound = explained.get((row["figure"], row["group"]))
        note = ""
        if bound is None:
            outside = over
        elif row["differences"]:
            low, high = extremes(row)
            least, most = row["differences"][low], row["differences"][high]
            outside = least < -args.tolerance or most > bound
            note = (f"; from {number(least)} at {low} to {number(most)} at {high},"
                    f" allowed {number(-args.tolerance)} to {number(bound)}")
        else:
            outside = False
        verdict = "FAIL" if outside or row["missing"] else ("over" if over else "pass")
        failures += verdict == "FAIL"
        if row["missing"]:
            note += f"; missing on one side: {row['missing'][:3]}"
        print(f"{row['corner']:6} {row['label']:27} {row['group']:9} {row['ports']:5} {number(row['flat']):>9} "
              f"{number(row['model']):>9} {number(row['difference']):>7}  {row['port']}  {verdict}{note}")

    if args.table:
        with open(args.table, "w") as out:
            out.write(rst_table(rows, corners, explained))
    if failures:
        print(f"MODEL FAIL: {failures} figures differ by over {args.tolerance} ps, "
              f"lie outside their explained bounds or are missing")
        return 1
    spans = defaultdict(list)
    for (figure, group), bound in explained.items():
        spans[bound].append(f"{figure}:{group}")
    exceptions = [f"{' and '.join(names)} from {number(-args.tolerance)} to {number(bound)} ps at every port"
                  for bound, names in spans.items()]
    print(f"MODEL PASS: every figure within {args.tolerance} ps"
          + (f", except {', '.join(exceptions)} as explained" if exceptions else ""))
    return 0


def explanation(text):
    figure, _, rest = text.partition(":")
    group, _, bound = rest.partition(":")
    if figure not in [name for name, _, _ in FIGURES] or group not in GROUPS:
        raise argparse.ArgumentTypeError(f"{text} names no figure and port group")
    try:
        return (figure, group), float(bound)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} gives no bound in ps") from None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    constraints = commands.add_parser("constraints", help="write the measurement SDC")
    constraints.add_argument("--sdc", required=True, help="hand-off SDC of the func mode")
    constraints.add_argument("--out", required=True)
    constraints.set_defaults(run=command_constraints)

    wrapper = commands.add_parser("wrapper", help="write a top that holds the block as one cell")
    wrapper.add_argument("--netlist", required=True, help="the block's netlist")
    wrapper.add_argument("--block", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.set_defaults(run=command_wrapper)

    compare = commands.add_parser("compare", help="compare models with the flat figures")
    compare.add_argument("--sdc", required=True, help="measurement SDC of the flat sessions")
    compare.add_argument("--corner", nargs=4, action="append", required=True,
                         metavar=("NAME", "LIB", "FLAT", "MODEL"),
                         help="corner, its model, and the figures of port_timing.tcl on the netlist and on the model")
    compare.add_argument("--tolerance", type=float, default=10.0, help="largest difference, ps")
    compare.add_argument("--explained", action="append", default=[], type=explanation, metavar="FIGURE:GROUP:BOUND",
                         help="a figure of a group whose model may exceed the flat figure by up to BOUND ps at each "
                              "port, and fall below it by up to the tolerance, such as hold:fls_:18")
    compare.add_argument("--table", help="write the RST table here")
    compare.set_defaults(run=command_compare)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
