#!/usr/bin/env python3
# ============================================================================
# route_compare.py : global against detailed routes of worst-path nets
# ============================================================================
"""Compares, net by net, the global route and the detailed route of the
data nets on the worst setup paths: length, length by layer and vias.

The path files come from flow/analysis/path_points.tcl (extraction on the
routed database, the estimate on the global-route database), the length
tables from flow/analysis/net_routes.tcl. The global length of a net is
that of its guides, from the centre of the first gcell to that of the last,
since the router's length table adds a gcell to each global wire. "nets"
lists the nets of both path files for net_routes.tcl, "compare" writes the
table and a summary."""

import argparse
import csv
import json
import statistics
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
WORST_ENDS = 1000


def read_paths(path):
    with open(path) as handle:
        checks = json.load(handle)["checks"]
    paths = {}
    for check in checks:
        points = check["source_path"]
        nets = {}
        for index, point in enumerate(points):
            net = point.get("net")
            if not net:
                continue
            entry = nets.setdefault(net, {"driver": None, "load": None})
            if "capacitance" in point:
                entry["driver"] = point["arrival"]
            else:
                entry["load"] = point["arrival"]
        delays = {net: (entry["load"] - entry["driver"]) * 1e12
                  for net, entry in nets.items() if entry["driver"] is not None and entry["load"] is not None}
        paths[check["endpoint"]] = {
            "start": check["startpoint"],
            "slack": check["slack"] * 1e12,
            "nets": list(nets),
            "wire_delay": delays,
        }
    return paths


def read_lengths(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().split()
        for line in handle:
            fields = line.split()
            if len(fields) < len(header):
                continue
            row = dict(zip(header, fields))
            rows[row["net"]] = {
                "length": float(row["total_wl"]),
                "vias": int(row["#vias"]),
                "pins": int(row["#pins"]),
                "layers": {layer: float(row[f"{layer}_wl"]) for layer in LAYERS},
            }
    return rows


def read_boxes(path):
    boxes = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            pin_box = [float(value) for value in row["pin_box"].split()]
            guide_box = [float(value) for value in row["guide_box"].split()]
            fields = row["guide_lengths"].split()
            lengths = {layer: float(value) for layer, value in zip(fields[0::2], fields[1::2])}
            boxes[row["net"]] = (pin_box, guide_box, lengths)
    return boxes


def write_ends(args):
    def slacks(path):
        with open(path) as handle:
            return {row["endpoint"]: float(row["slack_ps"]) for row in csv.DictReader(handle, delimiter="\t")}

    estimated = slacks(args.estimated_slack)
    extracted = slacks(args.extracted_slack)
    worst = sorted(extracted.items(), key=lambda item: item[1])[:WORST_ENDS]
    ends = [name for name, value in worst if name in estimated and abs(value - estimated[name]) > args.tolerance]
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in ends))
    print(f"{len(ends)} of the {len(worst)} worst ends differ by over {args.tolerance:.0f} ps")
    return 0


def write_nets(args):
    names = set()
    for path in (args.extracted_paths, args.estimated_paths):
        for entry in read_paths(path).values():
            names.update(entry["nets"])
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(names)))
    print(f"{len(names)} nets written to {args.out}")
    return 0


def half_perimeter(box):
    return (box[2] - box[0]) + (box[3] - box[1]) if len(box) == 4 else 0.0


def compare(args):
    extracted = read_paths(args.extracted_paths)
    estimated = read_paths(args.estimated_paths)
    global_routes = read_lengths(args.global_routes)
    detailed_routes = read_lengths(args.detailed_routes)
    boxes = read_boxes(args.global_routes + ".box")

    rows = []
    for end, path in extracted.items():
        other = estimated.get(end, {"nets": [], "wire_delay": {}, "start": "", "slack": float("nan")})
        for net in path["nets"]:
            if net not in global_routes or net not in detailed_routes:
                continue
            pin_box, guide_box, guide_lengths = boxes.get(net, ([], [], {}))
            estimate = global_routes[net]
            estimate_layers = {layer: guide_lengths.get(layer, 0.0) for layer in LAYERS}
            routed = detailed_routes[net]
            rows.append({
                "end": end,
                "same_start": path["start"] == other["start"],
                "net": net,
                "pins": estimate["pins"],
                "hpwl": half_perimeter(pin_box),
                "x": (pin_box[0] + pin_box[2]) / 2 if pin_box else 0.0,
                "y": (pin_box[1] + pin_box[3]) / 2 if pin_box else 0.0,
                "guide_over_pins": half_perimeter(guide_box) - half_perimeter(pin_box) if guide_box else 0.0,
                "grt": sum(estimate_layers.values()),
                "grt_table": estimate["length"],
                "drt": routed["length"],
                "grt_vias": estimate["vias"],
                "drt_vias": routed["vias"],
                "grt_layers": estimate_layers,
                "drt_layers": routed["layers"],
                "delay_ext": path["wire_delay"].get(net),
                "delay_est": other["wire_delay"].get(net),
            })

    with open(args.out, "w") as handle:
        columns = ["end", "same_start", "net", "pins", "x_um", "y_um", "hpwl_um", "guide_over_pins_um",
                   "grt_um", "grt_table_um", "drt_um", "grt_vias", "drt_vias"]
        columns += [f"grt_{layer}" for layer in LAYERS] + [f"drt_{layer}" for layer in LAYERS]
        columns += ["wire_ps_estimate", "wire_ps_extracted"]
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            fields = [row["end"], "yes" if row["same_start"] else "no", row["net"], str(row["pins"]),
                      f"{row['x']:.1f}", f"{row['y']:.1f}", f"{row['hpwl']:.1f}", f"{row['guide_over_pins']:.1f}",
                      f"{row['grt']:.1f}", f"{row['grt_table']:.1f}", f"{row['drt']:.1f}", str(row["grt_vias"]), str(row["drt_vias"])]
            fields += [f"{row['grt_layers'][layer]:.1f}" for layer in LAYERS]
            fields += [f"{row['drt_layers'][layer]:.1f}" for layer in LAYERS]
            fields += ["" if row["delay_est"] is None else f"{row['delay_est']:.1f}",
                       "" if row["delay_ext"] is None else f"{row['delay_ext']:.1f}"]
            handle.write("\t".join(fields) + "\n")

    # Summary over distinct nets
    unique = {}
    for row in rows:
        unique.setdefault(row["net"], row)
    nets = list(unique.values())
    if not nets:
        print("no net of the paths has both routes")
        return 1
    total_grt = sum(row["grt"] for row in nets)
    total_drt = sum(row["drt"] for row in nets)
    print(f"{len(rows)} path nets on {len(extracted)} ends, {len(nets)} distinct; "
          f"{sum(1 for end in extracted if extracted[end]['start'] == estimated.get(end, {}).get('start'))} ends "
          f"start at the same point in both timings")
    print(f"length: global {total_grt:.1f} um (length table {sum(row['grt_table'] for row in nets):.1f}), detailed {total_drt:.1f} um, ratio {total_grt / total_drt:.3f}; "
          f"median net ratio {statistics.median(row['grt'] / row['drt'] for row in nets if row['drt'] > 0):.3f}")
    print(f"vias: global {sum(row['grt_vias'] for row in nets)}, detailed {sum(row['drt_vias'] for row in nets)}")
    print("layer   global  detailed  difference (um)")
    for layer in LAYERS:
        grt = sum(row["grt_layers"][layer] for row in nets)
        drt = sum(row["drt_layers"][layer] for row in nets)
        print(f"{layer:5s} {grt:8.1f} {drt:9.1f} {grt - drt:+10.1f}")

    print(f"nets whose global route is longer by over {args.threshold:.0f} um, largest first:")
    print("net            x      y   hpwl   grt    drt   guide+  vias g/d  ps est/ext  layers g | d")
    longer = sorted((row for row in nets if row["grt"] - row["drt"] > args.threshold),
                    key=lambda row: row["grt"] - row["drt"], reverse=True)
    for row in longer[:args.top]:
        layers_grt = " ".join(f"{row['grt_layers'][layer]:.0f}" for layer in LAYERS)
        layers_drt = " ".join(f"{row['drt_layers'][layer]:.0f}" for layer in LAYERS)
        delays = "/".join("-" if value is None else f"{value:.1f}" for value in (row["delay_est"], row["delay_ext"]))
        print(f"{row['net']:12s} {row['x']:6.1f} {row['y']:6.1f} {row['hpwl']:6.1f} {row['grt']:6.1f} {row['drt']:6.1f} "
              f"{row['guide_over_pins']:6.1f}  {row['grt_vias']:3d}/{row['drt_vias']:<3d}  {delays:11s} "
              f"{layers_grt} | {layers_drt}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    ends = commands.add_parser("ends", help="list the worst ends whose slacks differ")
    ends.add_argument("--estimated-slack", required=True)
    ends.add_argument("--extracted-slack", required=True)
    ends.add_argument("--tolerance", type=float, default=25.0, help="ps")
    ends.add_argument("--out", required=True)

    nets = commands.add_parser("nets", help="list the nets of both path files")
    nets.add_argument("--extracted-paths", required=True)
    nets.add_argument("--estimated-paths", required=True)
    nets.add_argument("--out", required=True)

    table = commands.add_parser("compare", help="compare the routes of the path nets")
    table.add_argument("--extracted-paths", required=True)
    table.add_argument("--estimated-paths", required=True)
    table.add_argument("--global-routes", required=True, help="net_routes.tcl table of the grt stage")
    table.add_argument("--detailed-routes", required=True, help="net_routes.tcl table of the route stage")
    table.add_argument("--out", required=True, help="TSV with one row per path net")
    table.add_argument("--threshold", type=float, default=2.0, help="extra global length to list, um")
    table.add_argument("--top", type=int, default=25)
    args = parser.parse_args()

    try:
        return {"ends": write_ends, "nets": write_nets, "compare": compare}[args.command](args)
    except (OSError, KeyError, ValueError) as error:
        print(f"route_compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
