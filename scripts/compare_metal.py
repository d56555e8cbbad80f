#!/usr/bin/env python3
# ==============================================================================
# compare_metal.py : metal-only change against its base layout
# ==============================================================================
"""Compares the DEF of a metal-only change with the base DEF. Cells must keep
their master and place, fill must not change, and only the touched nets may
change their pins or wiring. Exits 1 on any other difference."""

import argparse
import re
import sys
from collections import Counter, defaultdict

from metal_splice import Technology, read_lines, read_names, sections, segment_rect, units_of, wiring_items

FILL = re.compile(r"^FILLER")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*?)\s*;?\s*$")
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self, path, lef):
        self.path = path
        self.lines = read_lines(path)
        self.found = sections(self.lines)
        self.technology = Technology(lef, units_of(self.lines))
        self.technology.read_def_vias(self.lines, self.found)
        self.components = self.read_components()
        self.nets = self.read_statements("NETS")
        self.specials = self.read_statements("SPECIALNETS")

    def read_components(self):
        start, end = self.found["COMPONENTS"]
        cells = {}
        text = ""
        for line in self.lines[start + 1:end]:
            text += line
            if not text.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(" ".join(text.split()))
            if not match:
                raise ValueError(f"{self.path}: unreadable component {text.strip()[:80]}")
            cells[match[1]] = (match[2], match[3])
            text = ""
        return cells

    def read_statements(self, name):
        """Header and wiring text of each net."""
        start, end = self.found[name]
        nets = {}
        current, header, wiring = None, [], []
        for line in self.lines[start + 1:end]:
            text = line.strip()
            if current is None:
                current = text.split()[1]
            if wiring or text.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "+ SHIELD")):
                wiring.append(text)
            else:
                header.append(text)
            if text.endswith(";"):
                nets[current] = (" ".join(header).rstrip(" ;"), "\n".join(wiring))
                current, header, wiring = None, [], []
        return nets

    def other_sections(self):
        """Text of every line outside the sections compared one by one."""
        skipped = [self.found[name] for name in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS")]
        return [line for index, line in enumerate(self.lines)
                if not any(start <= index <= end for start, end in skipped)]

    def vias(self):
        start, end = self.found["VIAS"]
        return {line.split()[1]: line.strip() for line in self.lines[start + 1:end] if line.split()[:1] == ["-"]}


def shapes(layout, name, wiring):
    """Shapes of a net's wiring by layer; a via counts on its cut and on both
    metal layers."""
    by_layer = defaultdict(Counter)
    if not wiring:
        return by_layer
    rule = None
    header = layout.nets[name][0].split()
    if "NONDEFAULTRULE" in header:
        rule = header[header.index("NONDEFAULTRULE") + 1]
    segments, vias, patches, ruled = wiring_items(name, wiring.split("\n"), layout.technology, rule)
    for item in segments:
        layer, rect = segment_rect(item)
        by_layer[layer][rect] += 1
    for layer, rect in patches:
        by_layer[layer][rect] += 1
    for via, x, y in vias:
        for layer in layout.technology.vias[via]:
            by_layer[layer][(via, x, y)] += 1
    return by_layer


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(base, changed, touched):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL: {text}")

    # Cells
    removed = sorted(set(base.components) - set(changed.components))
    added = sorted(set(changed.components) - set(base.components))
    by_place = defaultdict(list)
    for name in added:
        by_place[changed.components[name]].append(name)
    renames = {}
    for name in removed:
        twins = by_place.get(base.components[name])
        if twins:
            renames[name] = twins.pop(0)
    moved, resized = [], []
    for name in sorted(set(base.components) & set(changed.components)):
        (master, place), (new_master, new_place) = base.components[name], changed.components[name]
        if master != new_master:
            resized.append(f"{name} {master} -> {new_master}")
        if place != new_place:
            moved.append(f"{name} {place} -> {new_place}")
    fill_base = {name: cell for name, cell in base.components.items() if FILL.match(cell[0])}
    fill_changed = {name: cell for name, cell in changed.components.items() if FILL.match(cell[0])}

    print("Cells")
    print(f"  {'base':<28} {len(base.components):>8}")
    print(f"  {'changed':<28} {len(changed.components):>8}")
    print(f"  {'removed':<28} {len(removed):>8}")
    print(f"  {'added':<28} {len(added):>8}")
    print(f"  {'renamed in place':<28} {len(renames):>8}")
    print(f"  {'moved':<28} {len(moved):>8}")
    print(f"  {'resized':<28} {len(resized):>8}")
    print(f"  {'fill cells, base':<28} {len(fill_base):>8}")
    print(f"  {'fill cells, changed':<28} {len(fill_changed):>8}")
    for old, new in sorted(renames.items()):
        print(f"  renamed {old} -> {new} ({base.components[old][0]})")
    for name in removed:
        if name not in renames:
            fail(f"cell {name} removed")
    renamed_to = set(renames.values())
    for name in added:
        if name not in renamed_to:
            fail(f"cell {name} added")
    for text in moved:
        fail(f"cell moved: {text}")
    for text in resized:
        fail(f"cell resized: {text}")
    fill_differs = [name for name in set(fill_base) | set(fill_changed) if fill_base.get(name) != fill_changed.get(name)]
    if fill_differs:
        fail(f"fill changed: {len(fill_differs)} fill cells differ, {sorted(fill_differs)[0]} first")

    # Nets, with the renamed cells' pins named as in the changed layout
    def renamed(header):
        return PIN.sub(lambda match: f"( {renames.get(match[1], match[1])} {match[2]} )", header)

    routing_changed, pins_changed = set(), set()
    for name in sorted(set(base.nets) | set(changed.nets)):
        if name not in changed.nets:
            fail(f"net {name} removed")
            continue
        if name not in base.nets:
            pins_changed.add(name)
            if changed.nets[name][1]:
                routing_changed.add(name)
            continue
        (header, wiring), (new_header, new_wiring) = base.nets[name], changed.nets[name]
        if renamed(header) != new_header:
            pins_changed.add(name)
        if wiring != new_wiring:
            routing_changed.add(name)
    for name in sorted((routing_changed | pins_changed) - touched):
        fail(f"untouched net {name} changed its " + ("wiring" if name in routing_changed else "pins"))
    unrouted = {name for name in touched if name in changed.nets and not changed.nets[name][1]
                and not (name in base.nets and base.nets[name][1])}
    for name in sorted(touched - routing_changed - unrouted):
        fail(f"touched net {name} kept its wiring")
    for name in sorted(touched - set(changed.nets)):
        fail(f"touched net {name} is not in the changed layout")

    clocks = {name for name, (header, wiring) in base.nets.items() if "+ USE CLOCK" in header}
    print("\nNets")
    print(f"  {'touched':<28} {len(touched):>8}")
    print(f"  {'wiring changed':<28} {len(routing_changed):>8}")
    print(f"  {'pins changed':<28} {len(pins_changed):>8}")
    print(f"  {'new':<28} {len(set(changed.nets) - set(base.nets)):>8}")
    print(f"  {'clock nets changed':<28} {len(clocks & (routing_changed | pins_changed)):>8}")
    print(f"  {'touched without wiring':<28} {len(unrouted):>8}")
    print(f"  {'untouched, identical':<28} {len(set(base.nets) - routing_changed - pins_changed):>8}")
    print("  wiring changed: " + " ".join(sorted(routing_changed)))

    if base.specials != changed.specials:
        fail("special nets differ")
    if base.other_sections() != changed.other_sections():
        fail("rows, tracks, pins or blockages differ")
    base_vias, changed_vias = base.vias(), changed.vias()
    if any(changed_vias.get(name) != text for name, text in base_vias.items()):
        fail("via definitions of the base differ")
    new_vias = sorted(set(changed_vias) - set(base_vias))

    # Shapes by layer
    gained, lost = Counter(), Counter()
    for name in routing_changed | pins_changed:
        old = shapes(base, name, base.nets[name][1]) if name in base.nets else {}
        new = shapes(changed, name, changed.nets[name][1])
        for layer in set(old) | set(new):
            gained[layer] += sum((new.get(layer, Counter()) - old.get(layer, Counter())).values())
            lost[layer] += sum((old.get(layer, Counter()) - new.get(layer, Counter())).values())
    order = changed.technology.order
    print("\nShapes by layer")
    print(f"  {'layer':<8} {'gained':>8} {'lost':>8}")
    for layer in sorted(set(gained) | set(lost), key=order.index):
        if gained[layer] or lost[layer]:
            print(f"  {layer:<8} {gained[layer]:>8} {lost[layer]:>8}")
    unchanged = [layer for layer in order if layer in changed.technology.widths or layer in
                 {via[1] for via in changed.technology.vias.values()}]
    unchanged = [layer for layer in unchanged if not gained[layer] and not lost[layer]]
    print("  unchanged: " + " ".join(unchanged))
    if new_vias:
        print("  new via definitions: " + " ".join(new_vias))

    print(f"\ncompare_metal: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--changed", required=True, help="DEF of the changed layout")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()
    try:
        base = Layout(args.base, args.lef)
        changed = Layout(args.changed, args.lef)
        passed = compare(base, changed, read_names(args.touched))
    except (OSError, ValueError) as error:
        sys.exit(f"compare_metal: {error}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
