#!/usr/bin/env python3
# ============================================================================
# derive_layer_rc.py : per-layer wire RC fitted to an extracted layout
# ============================================================================
"""Fits resistance and capacitance per unit length for each routing layer,
and the resistance of each cut layer, to the extracted parasitics of a
routed layout, and writes them as a Tcl table of set_layer_rc and
set_wire_rc commands for the global-route estimate.

Every signal net's routed length on each layer and its vias by cut layer
come from the routed DEF. Its total wire capacitance (ground and coupling)
and the sum of its resistors come from the SPEF. The fit is a least-squares
solution over all nets with a length of at least MIN_LENGTH_UM."""

import argparse
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6"}
MIN_LENGTH_UM = 5.0


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_routes(path):
    """Returns {net: (use, {layer: um}, {cut: count})} for routed regular nets."""
    nets = {}
    units = 1000.0
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        in_nets = False
        name = None
        use = "SIGNAL"
        lengths, vias = {}, {}
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = unescape(text.split()[1])
                use = "SIGNAL"
                lengths, vias = {}, {}
            if "+ USE" in text:
                use = text.split("+ USE")[1].split()[0]
            for keyword in ("+ ROUTED", "NEW"):
                if text.startswith(keyword):
                    words = text[len(keyword):].split()
                    layer = words[0]
                    body = text[len(keyword):].split(None, 1)[1] if len(words) > 1 else ""
                    if "RECT" in body:
                        break
                    coordinates = point.findall(body)
                    previous = None
                    for x, y in coordinates:
                        x = previous[0] if x == "*" else float(x)
                        y = previous[1] if y == "*" else float(y)
                        if previous is not None:
                            length = (abs(x - previous[0]) + abs(y - previous[1])) / units
                            lengths[layer] = lengths.get(layer, 0.0) + length
                        previous = (x, y)
                    tail = body.rstrip(" ;").split()
                    if tail and tail[-1] in CUTS:
                        cut = CUTS[tail[-1]]
                        vias[cut] = vias.get(cut, 0) + 1
            if text.endswith(";") and name is not None:
                nets[name] = (use, lengths, vias)
                name = None
    return nets


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
def read_spef(path):
    """Returns {net: (total capacitance in fF, total resistance in ohm)}."""
    names = {}
    totals = {}
    scale_c = {"PF": 1e3, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1e3}
    c_unit, r_unit = 1.0, 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                c_unit = float(words[1]) * scale_c[words[2].upper()]
            elif line.startswith("*R_UNIT"):
                words = line.split()
                r_unit = float(words[1]) * scale_r[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                net = unescape(names.get(key, key))
                totals[net] = [float(words[2]) * c_unit, 0.0]
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res" and line.strip():
                totals[net][1] += float(line.split()[3]) * r_unit
    return totals


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------
def read_lengths(path):
    """Returns {net: (type, {layer: um})} of the global-route estimate."""
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            row = dict(zip(header, words))
            table[unescape(row["net"])] = (row["type"], {layer: float(row[layer]) for layer in LAYERS})
    return table


def read_cut_counts(prefix, cuts):
    """Returns {net: {cut: count}} of the estimate, from SPEF files written
    with 1 kohm on one cut layer and nothing elsewhere."""
    counts = {}
    for cut in cuts:
        for net, (_, resistance) in read_spef(f"{prefix}.{cut}_ss.spef").items():
            number = int(round(resistance / 1e3))
            if number:
                counts.setdefault(net, {})[cut] = number
    return counts


def fit(rows, columns, values, scale=None):
    """Least squares on the error relative to scale (default the values), so
    that short and long nets weigh alike; returns the values and the median
    of measured over fitted."""
    matrix = numpy.array([[row.get(column, 0.0) for column in columns] for row in rows])
    target = numpy.array(values)
    used = [index for index in range(len(columns)) if matrix[:, index].sum() > 0]
    weights = 1.0 / numpy.maximum(numpy.array(scale if scale is not None else values), 1e-9)
    solution, *_ = numpy.linalg.lstsq(matrix[:, used] * weights[:, None], target * weights, rcond=None)
    predicted = matrix[:, used] @ solution
    ratio = float(numpy.median(target / numpy.maximum(predicted, 1e-12)))
    return {columns[index]: float(value) for index, value in zip(used, solution)}, ratio


def share(rows, layer):
    total = sum(sum(row.get(name, 0.0) for name in LAYERS) for row in rows)
    return 100.0 * sum(row.get(layer, 0.0) for row in rows) / total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="its extraction")
    parser.add_argument("--lengths", required=True, help="per-layer lengths of the global-route estimate")
    parser.add_argument("--cut-spefs", help="prefix of the estimate's SPEF files that count its vias by cut layer")
    parser.add_argument("--out", required=True, help="Tcl table to write")
    parser.add_argument("--source", required=True, help="run that the table comes from, for its header")
    parser.add_argument("--routed-out", help="also writes the extraction's own values by routed length")
    args = parser.parse_args()

    routes = read_routes(args.def_file)
    extracted = read_spef(args.spef)
    estimated = read_lengths(args.lengths)
    cuts = sorted(set(CUTS.values()))

    # Physical values: extraction against the routed wires and vias
    routed_rows, routed_c, routed_r = [], [], []
    mix = {"SIGNAL": {}, "CLOCK": {}}
    for net, (use, lengths, vias) in routes.items():
        if use in mix:
            for layer, length in lengths.items():
                mix[use][layer] = mix[use].get(layer, 0.0) + length
        if use != "SIGNAL" or net not in extracted or sum(lengths.values()) < MIN_LENGTH_UM:
            continue
        row = dict(lengths)
        row.update(vias)
        routed_rows.append(row)
        routed_c.append(extracted[net][0])
        routed_r.append(extracted[net][1])
    if len(routed_rows) < 1000:
        print(f"FAIL  only {len(routed_rows)} routed nets matched between the DEF and the SPEF")
        return 1
    physical_c, _ = fit(routed_rows, LAYERS, routed_c)
    physical_r, _ = fit(routed_rows, LAYERS + cuts, routed_r)

    # Cuts of the estimate: the routed resistance of a cut, scaled by the
    # routed over the estimated number of cuts, since the estimate places
    # fewer vias than the router, which reaches every pin and jogs.
    estimate_cut_r = {cut: physical_r.get(cut, 0.0) for cut in cuts}
    cut_counts = read_cut_counts(args.cut_spefs, cuts) if args.cut_spefs else {}
    cut_ratio = {}
    if cut_counts:
        for cut in cuts:
            routed_total = sum(routes[net][2].get(cut, 0) for net in cut_counts if net in routes)
            estimated_total = sum(counts.get(cut, 0) for counts in cut_counts.values())
            if routed_total and estimated_total:
                cut_ratio[cut] = routed_total / estimated_total
                estimate_cut_r[cut] = physical_r.get(cut, 0.0) * cut_ratio[cut]

    # Estimate values: extraction against the estimate's own lengths, less
    # the vias at the estimate's cut values
    estimate_rows, estimate_c, estimate_r, extracted_r = [], [], [], []
    for net, (kind, lengths) in estimated.items():
        if kind != "SIGNAL" or net not in extracted or net not in routes or sum(lengths.values()) < MIN_LENGTH_UM:
            continue
        if cut_counts:
            vias = cut_counts.get(net, {})
            via_r = sum(estimate_cut_r[cut] * count for cut, count in vias.items())
        else:
            via_r = sum(physical_r.get(cut, 0.0) * count for cut, count in routes[net][2].items())
        estimate_rows.append(lengths)
        estimate_c.append(extracted[net][0])
        estimate_r.append(max(extracted[net][1] - via_r, 0.0))
        extracted_r.append(extracted[net][1])
    if len(estimate_rows) < 1000:
        print(f"FAIL  only {len(estimate_rows)} estimated nets matched the SPEF")
        return 1
    per_um_c, check_c = fit(estimate_rows, LAYERS, estimate_c)
    # With the estimate's own vias a net's remaining resistance can come near
    # zero, so the error is then taken relative to the whole extracted value.
    per_um_r, check_r = fit(estimate_rows, LAYERS, estimate_r, extracted_r if cut_counts else None)
    layers = [layer for layer in LAYERS if per_um_c.get(layer, 0.0) > 0 and per_um_r.get(layer, 0.0) > 0]
    if not layers:
        print("FAIL  no layer with a positive fit")
        return 1

    def wire_rc(kind):
        lengths = mix[kind]
        total = sum(lengths.get(layer, 0.0) for layer in layers)
        r = sum(physical_r[layer] * lengths.get(layer, 0.0) for layer in layers) / total
        c = sum(physical_c[layer] * lengths.get(layer, 0.0) for layer in layers) / total
        text = ", ".join(f"{layer} {100.0 * lengths.get(layer, 0.0) / total:.0f}%" for layer in layers)
        return r, c, text

    with open(args.out, "w") as out:
        rule = "# " + "=" * 78 + "\n"
        out.write(rule + f"# {os.path.basename(args.out)} : wire RC of the estimates, fitted to extraction\n" + rule)
        out.write("# Generated by scripts/derive_layer_rc.py from the global-route estimate,\n")
        out.write(f"# routed DEF and SPEF of {args.source}. Regenerate rather than edit.\n")
        out.write("# Units are kohm and fF per um, and kohm per cut.\n\n")
        out.write("# Global-route estimate by layer. Each value makes the estimate's own\n")
        out.write(f"# length on the layer give the extracted wire, fitted on {len(estimate_rows)} signal nets of\n")
        out.write(f"# {MIN_LENGTH_UM:.0f} um or more (median extracted over fitted: C {check_c:.3f}, R {check_r:.3f}).\n")
        out.write("# The comment gives the extraction's own value against the routed length.\n")
        for layer in layers:
            out.write(f"set_layer_rc -layer {layer} -resistance {per_um_r[layer] / 1e3:.4e} -capacitance {per_um_c[layer]:.4e}"
                      f"   ;# routed {physical_r[layer]:5.1f} ohm/um {physical_c[layer]:.3f} fF/um, {share(estimate_rows, layer):4.1f}% of wire\n")
        if cut_ratio:
            out.write("\n# Cuts: the routed resistance of a cut times the routed over the estimated\n")
            out.write("# number of cuts on the layer, given in the comment\n")
        else:
            out.write("\n# Cuts, from the routed vias\n")
        for cut in cuts:
            if estimate_cut_r.get(cut, 0.0) > 0:
                note = f"   ;# routed {physical_r[cut]:4.1f} ohm, {cut_ratio[cut]:.2f} routed cuts an estimated one" if cut in cut_ratio else ""
                out.write(f"set_layer_rc -via {cut} -resistance {estimate_cut_r[cut] / 1e3:.4e}{note}\n")
        for kind, option in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
            r, c, text = wire_rc(kind)
            out.write(f"\n# Placement estimate of {kind.lower()} wires, weighted by routed length ({text})\n")
            out.write(f"set_wire_rc {option} -resistance {r / 1e3:.4e} -capacitance {c:.4e}\n")

    if args.routed_out:
        with open(args.routed_out, "w") as out:
            out.write(f"# Extracted RC by routed length, {args.source}; kohm and fF per um, kohm per cut\n")
            for layer in LAYERS:
                if layer in physical_c and layer in physical_r:
                    out.write(f"set_layer_rc -layer {layer} -resistance {physical_r[layer] / 1e3:.4e} -capacitance {physical_c[layer]:.4e}\n")
            for cut in cuts:
                if physical_r.get(cut, 0.0) > 0:
                    out.write(f"set_layer_rc -via {cut} -resistance {physical_r[cut] / 1e3:.4e}\n")

    print(f"fitted {len(estimate_rows)} estimated nets: C {check_c:.3f}, R {check_r:.3f}")
    for layer in LAYERS:
        if layer in per_um_c:
            print(f"  {layer}: estimate {per_um_r.get(layer, 0.0):6.2f} ohm/um {per_um_c[layer]:.4f} fF/um; "
                  f"routed {physical_r.get(layer, 0.0):6.2f} ohm/um {physical_c.get(layer, 0.0):.4f} fF/um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
