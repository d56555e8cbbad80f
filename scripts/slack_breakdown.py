#!/usr/bin/env python3
# ============================================================================
# slack_breakdown.py : where estimated and extracted setup slack differ
# ============================================================================
"""Splits the difference between the global-route estimate and extraction
of each of the worst setup ends, timed on one netlist, into launch clock,
capture clock, setup time and data path. The data path is split into wire
and cell delays, and the wire delay of each data net is split into wire
resistance and wire capacitance by layer, and via resistance, with
first-order Elmore weights: a change in resistance counts with the net's
capacitance behind it, and a change in capacitance with half the net's
resistance. The cells' share is what changed slews and loads did to them.
Differences are extracted minus estimated, in ps."""

import argparse
import json
import statistics
import sys

from derive_layer_rc import CUTS, LAYERS, read_cut_counts, read_lengths, read_routes, read_spef


def load_paths(path):
    text = open(path).read()
    return {check["endpoint"]: check for check in json.loads(text[text.index("{"):])["checks"]}


def read_table(path):
    """Per-layer values and cut resistances of a set_layer_rc table, in ohm and fF per um."""
    values = {}
    for line in open(path):
        words = line.split(";")[0].split()
        if len(words) < 5 or words[0] != "set_layer_rc":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        name = options.get("-layer") or options.get("-via")
        values[name] = (float(options.get("-resistance", 0.0)) * 1e3, float(options.get("-capacitance", 0.0)))
    return values


def parts(check):
    source = check.get("source_clock_path") or []
    target = check.get("target_clock_path") or []
    data = check["source_path"]
    launch = source[-1]["arrival"] if source else 0.0
    capture = target[-1]["arrival"] if target else 0.0
    cell, wire, nets = 0.0, 0.0, []
    for before, point in zip(data, data[1:]):
        delay = point["arrival"] - before["arrival"]
        if "capacitance" in point:
            cell += delay
        else:
            wire += delay
            nets.append((point.get("net", ""), delay, before.get("capacitance", 0.0)))
    return {"launch": launch, "capture": capture, "setup": check["margin"], "crpr": check.get("crpr", 0.0),
            "data": check["data_arrival_time"] - launch, "wire": wire, "cell": cell,
            "slack": check["slack"], "nets": nets}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimated", required=True, help="paths timed on the global-route estimate (JSON)")
    parser.add_argument("--extracted", required=True, help="the same ends timed on extraction (JSON)")
    parser.add_argument("--estimated-spef", required=True)
    parser.add_argument("--extracted-spef", required=True)
    parser.add_argument("--lengths", required=True, help="per-layer lengths of the estimate")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--estimate-table", required=True, help="set_layer_rc table of the estimate")
    parser.add_argument("--routed-table", required=True, help="set_layer_rc table of the extraction, by routed length")
    parser.add_argument("--cut-spefs", required=True, help="prefix of the estimate's SPEF files that count its vias")
    parser.add_argument("--worst", type=int, default=5, help="paths to print side by side")
    args = parser.parse_args()

    estimated, extracted = load_paths(args.estimated), load_paths(args.extracted)
    ends = [end for end in extracted if end in estimated]
    if len(ends) < len(extracted) or not ends:
        print(f"FAIL  {len(extracted) - len(ends)} ends have no estimated path")
        return 1
    estimate_spef, extract_spef = read_spef(args.estimated_spef), read_spef(args.extracted_spef)
    lengths = read_lengths(args.lengths)
    routes = read_routes(args.def_file)
    estimate_table, routed_table = read_table(args.estimate_table), read_table(args.routed_table)
    cut_counts = read_cut_counts(args.cut_spefs, sorted(set(CUTS.values())))

    # Top level: clocks, setup time and data path
    keys = ("slack", "launch", "capture", "setup", "crpr", "data", "wire", "cell")
    differences = {key: [] for key in keys}
    per_end = {}
    attribution = {}
    for end in ends:
        before, after = parts(estimated[end]), parts(extracted[end])
        for key in keys:
            differences[key].append(1e12 * (after[key] - before[key]))
        per_end[end] = (before, after)

        # Data nets: first-order split of each net's delay change
        after_nets = {net: (delay, load) for net, delay, load in after["nets"]}
        for net, delay, load in before["nets"]:
            if net not in after_nets or net not in estimate_spef or net not in extract_spef or net not in lengths or net not in routes:
                continue
            change = 1e12 * (after_nets[net][0] - delay)
            c_before, r_before = estimate_spef[net]
            c_after, r_after = extract_spef[net]
            pins = max(1e15 * load - c_before, 0.0)
            weight_r = (c_after / 2 + pins) * 1e-3
            weight_c = (r_before / 2) * 1e-3
            terms = {}
            estimate_lengths = lengths[net][1]
            routed_lengths, vias = routes[net][1], routes[net][2]
            for layer in LAYERS:
                r0, c0 = estimate_table.get(layer, (0.0, 0.0))
                r1, c1 = routed_table.get(layer, (0.0, 0.0))
                resistance_before = r0 * estimate_lengths.get(layer, 0.0)
                terms[f"R {layer}"] = (r1 * routed_lengths.get(layer, 0.0) - resistance_before) * weight_r
                terms[f"C {layer}"] = (c1 * routed_lengths.get(layer, 0.0) - c0 * estimate_lengths.get(layer, 0.0)) * weight_c
            via_after = sum(routed_table.get(cut, (0.0, 0.0))[0] * count for cut, count in vias.items())
            via_before = sum(estimate_table.get(cut, (0.0, 0.0))[0] * count for cut, count in cut_counts.get(net, {}).items())
            terms["R vias"] = (via_after - via_before) * weight_r
            modelled = sum(terms.values())
            for name, value in terms.items():
                entry = attribution.setdefault(name, [0.0, 0.0])
                entry[0] += value
            attribution.setdefault("measured", [0.0, 0.0])[0] += change
            attribution.setdefault("modelled", [0.0, 0.0])[0] += modelled

    print(f"Worst {len(ends)} setup ends, extracted minus estimated (ps); a positive slack change means extraction is faster")
    print(f"{'part':10s} {'median':>8s} {'mean':>8s} {'least':>8s} {'most':>8s}")
    for key in keys:
        values = differences[key]
        print(f"{key:10s} {statistics.median(values):+8.1f} {statistics.mean(values):+8.1f} {min(values):+8.1f} {max(values):+8.1f}")
    over = sum(1 for value in differences["slack"] if abs(value) > 25.0)
    print(f"ends over 25 ps: {over}")

    # What an exact clock estimate would leave: the slack difference less
    # the launch and capture differences (the common trunk cancels in them).
    clock_free = [slack + launch - capture for slack, launch, capture
                  in zip(differences["slack"], differences["launch"], differences["capture"])]
    print(f"without the clock differences: median {statistics.median(clock_free):+.1f} ps, "
          f"least {min(clock_free):+.1f}, most {max(clock_free):+.1f}, "
          f"ends over 25 ps: {sum(1 for value in clock_free if abs(value) > 25.0)}")
    moved = [end for end in ends if estimated[end]["startpoint"] != extracted[end]["startpoint"]]
    moved_over = sum(1 for end in moved if abs(differences["slack"][ends.index(end)]) > 25.0)
    print(f"ends whose worst path starts elsewhere in each timing: {len(moved)}, "
          f"of them over 25 ps: {moved_over} of {over}")

    print("\nData-path wire delay by cause, summed over the ends (ps), first-order model")
    measured = attribution.get("measured", [0.0])[0]
    modelled = attribution.get("modelled", [0.0])[0]
    print(f"{'measured':10s} {measured:+9.1f}   modelled {modelled:+9.1f}")
    for name in [f"R {layer}" for layer in LAYERS] + [f"C {layer}" for layer in LAYERS] + ["R vias"]:
        if name in attribution and abs(attribution[name][0]) >= 0.05:
            print(f"{name:10s} {attribution[name][0]:+9.1f}   per end {attribution[name][0] / len(ends):+6.2f}")

    worst = sorted(ends, key=lambda end: abs(differences["slack"][ends.index(end)]), reverse=True)[:args.worst]
    print("\nLargest differences, estimate against extraction (ps)")
    print(f"{'end':58s} {'slack':>13s} {'launch':>13s} {'capture':>13s} {'wire':>13s} {'cell':>13s}")
    for end in worst:
        before, after = per_end[end]
        row = " ".join(f"{1e12 * before[key]:6.1f}/{1e12 * after[key]:6.1f}" for key in ("slack", "launch", "capture", "wire", "cell"))
        print(f"{end[:58]:58s} {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
