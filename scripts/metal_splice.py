#!/usr/bin/env python3
# ==============================================================================
# metal_splice.py : held and rerouted nets of a metal-only change
# ==============================================================================
"""Holds every untouched net of a DEF as a special net for the router, and
splices the touched nets' new wiring back into the patched DEF."""

import argparse
import re
import sys
from collections import Counter, defaultdict

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
ATTRIBUTES_KEPT = {"USE", "SOURCE", "WEIGHT"}


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------
class Technology:
    """Routing layers with their default width and spacing, in DEF units, and
    the bottom, cut and top layer of every via."""

    def __init__(self, lef, units):
        self.order = []
        self.kinds = {}
        self.widths = {}
        self.spacings = {}
        self.vias = {}
        self.rules = {}
        layer = via = None
        via_layers = []
        with open(lef) as text:
            for line in text:
                words = line.split("#")[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and layer is None and len(words) == 2:
                    layer = words[1]
                    self.order.append(layer)
                elif layer and words[0] == "TYPE":
                    self.kinds[layer] = words[1]
                elif layer and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                    self.widths.setdefault(layer, round(float(words[1]) * units))
                elif layer and words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
                    self.spacings.setdefault(layer, round(float(words[1]) * units))
                elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and layer is None:
                    via, via_layers = words[1], []
                elif via and words[0] == "LAYER":
                    via_layers.append(words[1])
                elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                    self.add_via(via, via_layers)
                    via = None

    def add_via(self, name, layers):
        metals = sorted((layer for layer in layers if self.kinds.get(layer) == "ROUTING"), key=self.order.index)
        cuts = [layer for layer in layers if self.kinds.get(layer) == "CUT"]
        if len(metals) != 2 or len(cuts) != 1:
            raise ValueError(f"via {name} has layers {layers}")
        self.vias[name] = (metals[0], cuts[0], metals[1])

    def read_def_vias(self, lines, found):
        """Generated vias and nondefault rules of a DEF."""
        start, end = found["VIAS"]
        for line in lines[start + 1:end]:
            words = line.split()
            if words and words[0] == "-":
                if "LAYERS" in words:
                    at = words.index("LAYERS")
                    self.add_via(words[1], words[at + 1:at + 4])
                else:
                    self.add_via(words[1], [words[i + 1] for i, word in enumerate(words) if word == "RECT"])
        if "NONDEFAULTRULES" in found:
            start, end = found["NONDEFAULTRULES"]
            rule = None
            for line in lines[start + 1:end]:
                words = line.split()
                if words[:1] == ["-"]:
                    rule = words[1]
                    self.rules[rule] = {}
                elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                    width = int(words[words.index("WIDTH") + 1])
                    spacing = int(words[words.index("SPACING") + 1]) if "SPACING" in words else None
                    self.rules[rule][words[2]] = (width, spacing)

    def width(self, layer, rule=None):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer][0]
        return self.widths[layer]


# ------------------------------------------------------------------------------
# DEF sections and net statements
# ------------------------------------------------------------------------------
def read_lines(path):
    with open(path) as text:
        return text.readlines()


def sections(lines):
    """Line index of the head and the END of each section."""
    found = {}
    for index, line in enumerate(lines):
        if line[:1].isupper():
            words = line.split()
            if words[0] == "END" and len(words) == 2 and words[1] in found:
                found[words[1]] = (found[words[1]][0], index)
            elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                found[words[0]] = (index, None)
    for name in ("VIAS", "SPECIALNETS", "NETS", "COMPONENTS"):
        if name not in found or found[name][1] is None:
            raise ValueError(f"the DEF has no closed {name} section")
    return found


def units_of(lines):
    for line in lines[:50]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise ValueError("the DEF gives no UNITS DISTANCE MICRONS")


def statements(lines, start, end):
    """Each statement of a section as (name, header lines, wiring lines).
    Wiring starts on the first line that opens with a routing status, as the
    router writes it."""
    name, header, wiring = None, [], []
    for line in lines[start + 1:end]:
        text = line.strip()
        if name is None:
            if not text.startswith("- "):
                raise ValueError(f"unexpected line in a section: {text[:80]}")
            name = text.split()[1]
        if wiring or text.startswith(WIRING):
            wiring.append(line)
        else:
            if any(key in text for key in WIRING):
                raise ValueError(f"net {name}: wiring starts inside a line")
            header.append(line)
        if text.endswith(";"):
            yield name, header, wiring
            name, header, wiring = None, [], []
    if name is not None:
        raise ValueError(f"statement of {name} is not closed")


def header_parts(name, header):
    """Pins and kept attributes of a net's header."""
    tokens = " ".join(header).split()
    if tokens[-1] == ";":
        tokens.pop()
    pins, attributes, dropped = [], [], []
    index = 2
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            pins.append(" ".join(tokens[index:close + 1]))
            index = close + 1
        elif tokens[index] == "+":
            after = index + 1
            while after < len(tokens) and tokens[after] not in ("+", "("):
                after += 1
            words = tokens[index + 1:after]
            (attributes if words[0] in ATTRIBUTES_KEPT else dropped).append(words)
            index = after
        else:
            raise ValueError(f"net {name}: unexpected {tokens[index]} in the header")
    return pins, attributes, dropped


# ------------------------------------------------------------------------------
# Wiring geometry
# ------------------------------------------------------------------------------
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def wiring_items(name, wiring, technology, rule=None):
    """Segments, vias and patches of a regular net's wiring, and the segments
    drawn under the net's non-default rule. A segment is (layer, width,
    start, end) with the ends already pushed out by their extension, which
    is half the width unless a point gives its own."""
    tokens = re.findall(r"\([^)]*\)|[^\s()]+", " ".join(wiring))
    if tokens and tokens[-1] == ";":
        tokens.pop()
    segments, vias, patches, ruled = [], [], [], []
    index = 0
    layer = width = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            if token == "+":
                index += 1
            layer = tokens[index + 1]
            index += 2
            taper = None
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    taper, index = "", index + 1
                else:
                    if tokens[index] == "STYLE":
                        raise ValueError(f"net {name}: wire styles are not handled")
                    taper, index = tokens[index + 1], index + 2
            width = technology.width(layer, rule if taper is None else taper or None)
            previous = None
        elif token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise ValueError(f"net {name}: bad point {token}")
            x = previous[0] if match[1] == "*" else int(match[1])
            y = previous[1] if match[2] == "*" else int(match[2])
            extension = int(match[3]) if match[3] is not None else None
            point = (x, y, extension)
            if previous is not None:
                segments.append(segment(name, layer, width, previous, point))
                if rule and taper is None:
                    ruled.append(segments[-1])
            previous = point
            index += 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
            x, y = previous[0], previous[1]
            patches.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
            index += 2
        elif token in ("VIRTUAL", "MASK"):
            raise ValueError(f"net {name}: {token} in wiring is not handled")
        elif token in technology.vias:
            bottom, cut, top = technology.vias[token]
            vias.append((token, previous[0], previous[1]))
            layer = top if layer == bottom else bottom
            width = technology.width(layer, rule if taper is None else taper or None)
            previous = (previous[0], previous[1], None)
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise ValueError(f"net {name}: rotated via {token}")
        else:
            raise ValueError(f"net {name}: unexpected {token} in wiring")
    return segments, vias, patches, ruled


def segment(name, layer, width, start, end):
    (x1, y1, e1), (x2, y2, e2) = start, end
    if width % 2:
        raise ValueError(f"net {name}: odd wire width {width} on {layer}")
    e1 = width // 2 if e1 is None else e1
    e2 = width // 2 if e2 is None else e2
    if (x1, y1) > (x2, y2):
        (x1, y1, e1), (x2, y2, e2) = (x2, y2, e2), (x1, y1, e1)
    if y1 == y2 and x1 != x2:
        return layer, width, (x1 - e1, y1), (x2 + e2, y2)
    if x1 == x2 and y1 != y2:
        return layer, width, (x1, y1 - e1), (x2, y2 + e2)
    raise ValueError(f"net {name}: segment ({x1} {y1}) ({x2} {y2}) on {layer} is not a line")


def segment_rect(item):
    layer, width, (x1, y1), (x2, y2) = item
    half = width // 2
    if y1 == y2:
        return layer, (x1, y1 - half, x2, y2 + half)
    return layer, (x1 - half, y1, x2 + half, y2)


def net_rule(header):
    tokens = " ".join(header).split()
    return tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None


# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
def special_statement(name, header, wiring, technology):
    pins, attributes, dropped = header_parts(name, header)
    rule = net_rule(header)
    for words in dropped:
        if words[0] != "NONDEFAULTRULE":
            raise ValueError(f"net {name}: attribute {' '.join(words)} cannot be held")
    segments, vias, patches, ruled = wiring_items(name, wiring, technology, rule)

    head = f"    - {name} " + " ".join(pins + ["+ " + " ".join(words) for words in attributes])
    out = [head.rstrip() + "\n"]
    paths = [f"{layer} {width} ( {x1} {y1} ) ( {x2} {y2} )" for layer, width, (x1, y1), (x2, y2) in segments]
    paths += [f"{technology.vias[via][0]} 0 ( {x} {y} ) {via}" for via, x, y in vias]
    for number, path in enumerate(paths):
        out.append(("      + ROUTED " if number == 0 else "      NEW ") + path + "\n")
    for layer, (x1, y1, x2, y2) in patches:
        out.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
    out.append("    ;\n")

    # A special net has no non-default rule, so the rule's wider spacing is
    # kept by a blockage with that spacing over each wire drawn under it.
    blockages = []
    for item in ruled:
        layer = item[0]
        spacing = technology.rules[rule].get(layer, (None, None))[1]
        if spacing and spacing > technology.spacings.get(layer, spacing):
            blockages.append((layer, segment_rect(item)[1], spacing))
    return out, blockages


def hold(args):
    lines = read_lines(args.def_file)
    units = units_of(lines)
    technology = Technology(args.lef, units)
    found = sections(lines)
    technology.read_def_vias(lines, found)
    touched = read_names(args.nets)

    special_start, special_end = found["SPECIALNETS"]
    net_start, net_end = found["NETS"]
    held, kept, blockages = [], [], []
    seen = set()
    for name, header, wiring in statements(lines, net_start, net_end):
        seen.add(name)
        if name in touched:
            # A touched net goes to the router whole, whatever wire is left.
            last = header[-1].rstrip()
            kept += header[:-1] + [(last if last.endswith(";") else last + " ;") + "\n"]
        else:
            statement, spaced = special_statement(name, header, wiring, technology)
            held.append(statement)
            blockages += spaced
    missing = touched - seen
    if missing:
        raise ValueError(f"touched nets not in the DEF: {' '.join(sorted(missing))}")

    if blockages and "BLOCKAGES" not in found:
        raise ValueError("the DEF has no BLOCKAGES section for the spacing of held nets")
    old_specials = int(lines[special_start].split()[1])
    out = open(args.out, "w")
    for index, line in enumerate(lines):
        if index == special_start:
            out.write(f"SPECIALNETS {old_specials + len(held)} ;\n")
        elif index == special_end:
            for statement in held:
                out.writelines(statement)
            out.write(line)
        elif index == net_start:
            out.write(f"NETS {len(touched)} ;\n")
            out.writelines(kept)
        elif net_start < index < net_end:
            continue
        elif "BLOCKAGES" in found and index == found["BLOCKAGES"][0]:
            out.write(f"BLOCKAGES {int(line.split()[1]) + len(blockages)} ;\n")
        elif "BLOCKAGES" in found and index == found["BLOCKAGES"][1]:
            write_blockages(out, blockages)
            out.write(line)
        else:
            out.write(line)
    out.close()
    print(f"hold: {len(held)} nets held as special nets, {len(touched)} left to route, "
          f"{len(blockages)} spacing blockages")


def write_blockages(out, blockages):
    for layer, (x1, y1, x2, y2), spacing in blockages:
        out.write(f"    - LAYER {layer} + SPACING {spacing} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")


def read_names(path):
    with open(path) as text:
        return {line.strip() for line in text if line.strip()}


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------
def splice(args):
    patched = read_lines(args.def_file)
    routed = read_lines(args.routed)
    units = units_of(patched)
    technology = Technology(args.lef, units)
    found = sections(patched)
    technology.read_def_vias(patched, found)
    touched = read_names(args.nets)

    net_start, net_end = found["NETS"]
    routed_found = sections(routed)
    new_wiring = {}
    for name, header, wiring in statements(routed, *routed_found["NETS"]):
        if name in touched:
            new_wiring[name] = (header_parts(name, header)[0], wiring)
    missing = touched - set(new_wiring)
    if missing:
        raise ValueError(f"touched nets missing from the routed DEF: {' '.join(sorted(missing))}")

    def via_names(lines, start, end):
        return {line.split()[1] for line in lines[start + 1:end] if line.split()[:1] == ["-"]}

    added_vias = via_names(routed, *routed_found["VIAS"]) - via_names(patched, *found["VIAS"])
    if added_vias:
        raise ValueError(f"the router made vias that the patched DEF lacks: {' '.join(sorted(added_vias))}")

    spliced = {}
    for name, header, wiring in statements(patched, net_start, net_end):
        if name not in touched:
            continue
        if wiring:
            raise ValueError(f"touched net {name} still has wiring in the patched DEF")
        pins, wires = new_wiring[name]
        if sorted(pins) != sorted(header_parts(name, header)[0]):
            raise ValueError(f"net {name}: pins differ between the patched and the routed DEF")
        last = header[-1].rstrip()
        if wires:
            if not last.endswith(";"):
                raise ValueError(f"net {name}: header does not close")
            last = last[:-1].rstrip()
        spliced[name] = header[:-1] + [last + "\n"] + wires

    with open(args.routes, "w") as out:
        for name in sorted(spliced):
            out.writelines(spliced[name])

    with open(args.out, "w") as out:
        name = None
        for index, line in enumerate(patched):
            if net_start < index < net_end:
                text = line.strip()
                if name is None and text.startswith("- "):
                    name = text.split()[1]
                    if name in spliced:
                        out.writelines(spliced[name])
                if name in spliced:
                    if text.endswith(";"):
                        name = None
                    continue
                if text.endswith(";"):
                    name = None
            out.write(line)

    write_report(args.report, spliced, technology, units)


def write_report(path, spliced, technology, units):
    lengths = defaultdict(float)
    cuts = Counter()
    per_net = []
    for name in sorted(spliced):
        rule = net_rule(spliced[name])
        wiring = [line for line in spliced[name] if line.strip().startswith(WIRING + ("NEW",))]
        segments, vias, patches, ruled = wiring_items(name, wiring, technology, rule)
        length = 0.0
        for layer, width, (x1, y1), (x2, y2) in segments:
            # Centre-line length, less the default end extensions
            run = (abs(x2 - x1) + abs(y2 - y1) - width) / units
            lengths[layer] += run
            length += run
        for via, x, y in vias:
            cuts[technology.vias[via][1]] += 1
        per_net.append((name, length, len(vias)))

    with open(path, "w") as out:
        out.write(f"Nets routed again: {len(spliced)}\n\n")
        out.write(f"{'net':<48} {'wire_um':>9} {'vias':>5}\n")
        for name, length, count in per_net:
            out.write(f"{name:<48} {length:9.2f} {count:5d}\n")
        out.write(f"\n{'layer':<8} {'wire_um':>9}\n")
        for layer in sorted(lengths, key=technology.order.index):
            out.write(f"{layer:<8} {lengths[layer]:9.2f}\n")
        out.write(f"\n{'cut':<8} {'vias':>5}\n")
        for cut in sorted(cuts, key=technology.order.index):
            out.write(f"{cut:<8} {cuts[cut]:5d}\n")
        out.write(f"\nTotal: {sum(lengths.values()):.2f} um of wire, {sum(cuts.values())} vias\n")
    with open(path) as text:
        sys.stdout.write(text.read())


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold", help="scratch DEF with every untouched net held as a special net")
    step.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    step.add_argument("--nets", required=True, help="touched nets, one a line")
    step.add_argument("--lef", required=True, help="technology LEF")
    step.add_argument("--out", required=True)
    step.set_defaults(run=hold)
    step = steps.add_parser("splice", help="touched nets' routing put into the patched DEF")
    step.add_argument("--def", dest="def_file", required=True, help="patched DEF")
    step.add_argument("--routed", required=True, help="routed scratch DEF")
    step.add_argument("--nets", required=True)
    step.add_argument("--lef", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--routes", required=True, help="touched nets' statements alone")
    step.add_argument("--report", required=True)
    step.set_defaults(run=splice)
    args = parser.parse_args()
    try:
        args.run(args)
    except ValueError as error:
        sys.exit(f"metal_splice: {error}")


if __name__ == "__main__":
    main()
