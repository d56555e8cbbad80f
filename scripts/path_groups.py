#!/usr/bin/env python3
# ============================================================================
# path_groups.py : slack differences of the worst paths by group and wire share
# ============================================================================
"""Joins the worst extracted setup paths (flow/analysis/path_wires.tcl) with
their slack on the global-route estimate (flow/analysis/retime_paths.tcl)
and the wire capacitance of each net in both (report_net_capacitance), and
groups the paths by their start and end registers.

A register's group is its bank, its unit inside the bank and its name
without the bit index, so that bank 0's placed commit pointer is
"bank0 . placed_h_commit". For each group pair the report gives the paths,
those over 15 and 25 ps, the median difference (extraction minus estimate),
the median wire share (wire delay over the path's delay from the launch
register's output) and the wire capacitance of the path's nets, extracted
over estimated. The paths are also binned by wire share.

Usage: path_groups.py WIRES RETIMED EXTRACTED_C ESTIMATED_C [--limit N]
"""
import argparse
import re
import statistics
import sys


def register_group(pin):
    """Bank, unit and register name of a pin, without indices and cell suffix."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    bank = re.match(r"g_bank\[(\d+)\]\.u_bank\.(.*)", name)
    if bank:
        place, rest = f"bank{bank.group(1)}", bank.group(2)
    else:
        place, rest = "top", name
    rest = re.sub(r"\$_[A-Z0-9_]+_$", "", rest)
    rest = re.sub(r"\[\d+\]", "", rest)
    parts = rest.split(".")
    unit = ".".join(parts[:-1]) if len(parts) > 1 else "."
    return f"{place} {unit} {parts[-1]}"


def read_tsv(path, key):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = {}
        for line in handle:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(fields) != len(header):
                raise ValueError(f"{path}: unparsed line {line!r}")
            rows[fields[key]] = fields
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("wires")
    parser.add_argument("retimed")
    parser.add_argument("extracted_c")
    parser.add_argument("estimated_c")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--groups", type=int, default=25, help="group pairs listed")
    args = parser.parse_args()

    wires = read_tsv(args.wires, "rank")
    retimed = read_tsv(args.retimed, "rank")
    extracted_c = read_tsv(args.extracted_c, "net")
    estimated_c = read_tsv(args.estimated_c, "net")
    if set(wires) != set(retimed):
        print("FAIL  the two path files hold different ranks")
        return 1

    paths = []
    for rank, row in wires.items():
        again = retimed[rank]
        if again["endpoint"] != row["endpoint"]:
            print(f"FAIL  rank {rank}: ends differ ({again['endpoint']} against {row['endpoint']})")
            return 1
        difference = float(again["extracted_ps"]) - float(again["estimated_ps"])
        path_ps = float(row["path_ps"])
        share = float(row["wire_ps"]) / path_ps if path_ps > 0 else 0.0
        c_ext = c_est = c_total = 0.0
        for net in row["nets"].split():
            if net not in extracted_c or net not in estimated_c:
                print(f"FAIL  rank {rank}: net {net} has no capacitance in both files")
                return 1
            c_ext += float(extracted_c[net]["wire_ff"])
            c_est += float(estimated_c[net]["wire_ff"])
            c_total += float(extracted_c[net]["total_ff"])
        paths.append({
            "rank": int(rank), "difference": difference, "share": share,
            "wire_ps": float(row["wire_ps"]), "c_ext": c_ext, "c_est": c_est,
            "c_share": c_ext / c_total if c_total > 0 else 0.0,
            "pair": (register_group(row["startpoint"]), register_group(row["endpoint"])),
        })
    paths.sort(key=lambda p: p["rank"])

    def summary(rows, title):
        over = [p for p in rows if abs(p["difference"]) > args.limit]
        over15 = [p for p in rows if abs(p["difference"]) > 15]
        print(f"{title}: {len(rows)} paths, {len(over15)} over 15 ps, {len(over)} over {args.limit:g} ps"
              + (f" (median {statistics.median(p['difference'] for p in over):+.1f}, largest "
                 f"{max((p['difference'] for p in over), key=abs):+.1f} ps)" if over else ""))

    for count in (1000, 2000, 5000):
        summary([p for p in paths if p["rank"] <= count], f"worst {count}")

    print("\nBy wire share (wire delay over path delay), all paths:")
    print(f"{'share':>11} {'paths':>6} {'>15':>5} {'>25':>5} {'median':>7} {'|d| p90':>8} {'C ext/est':>9}")
    for low in (0.0, 0.1, 0.2, 0.3, 0.4, 0.5):
        high = low + 0.1 if low < 0.5 else 1.01
        rows = [p for p in paths if low <= p["share"] < high]
        if not rows:
            continue
        magnitudes = sorted(abs(p["difference"]) for p in rows)
        ratio = sum(p["c_ext"] for p in rows) / max(sum(p["c_est"] for p in rows), 1e-9)
        print(f"{low:4.1f}-{min(high, 1.0):4.1f} {len(rows):6d} {sum(m > 15 for m in magnitudes):5d} "
              f"{sum(m > 25 for m in magnitudes):5d} {statistics.median(p['difference'] for p in rows):+7.1f} "
              f"{magnitudes[int(0.9 * (len(magnitudes) - 1))]:8.1f} {ratio:9.3f}")

    print("\nBy wire capacitance share (extracted wire C over total C of the path's nets):")
    print(f"{'share':>11} {'paths':>6} {'>15':>5} {'>25':>5} {'median':>7} {'|d| p90':>8} {'C ext/est':>9}")
    for low in (0.0, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7):
        high = low + 0.1 if 0.0 < low < 0.7 else (0.2 if low == 0.0 else 1.01)
        rows = [p for p in paths if low <= p["c_share"] < high]
        if not rows:
            continue
        magnitudes = sorted(abs(p["difference"]) for p in rows)
        ratio = sum(p["c_ext"] for p in rows) / max(sum(p["c_est"] for p in rows), 1e-9)
        print(f"{low:4.1f}-{min(high, 1.0):4.1f} {len(rows):6d} {sum(m > 15 for m in magnitudes):5d} "
              f"{sum(m > 25 for m in magnitudes):5d} {statistics.median(p['difference'] for p in rows):+7.1f} "
              f"{magnitudes[int(0.9 * (len(magnitudes) - 1))]:8.1f} {ratio:9.3f}")

    families = {}
    for p in paths:
        key = tuple(re.sub(r"^(bank\d|top) ", "", g) for g in p["pair"])
        families.setdefault(key, []).append(p)
    print("\nStart and end registers over every bank, by paths over 25 ps:")
    print(f"{'paths':>5} {'>15':>4} {'>25':>4} {'median':>7} {'C share':>7} {'C e/e':>6}  start -> end")
    for (start, end), rows in sorted(families.items(), key=lambda item: (-sum(abs(p["difference"]) > args.limit for p in item[1]),
                                                                          -sum(abs(p["difference"]) > 15 for p in item[1])))[:args.groups]:
        ratio = sum(p["c_ext"] for p in rows) / max(sum(p["c_est"] for p in rows), 1e-9)
        print(f"{len(rows):5d} {sum(abs(p['difference']) > 15 for p in rows):4d} "
              f"{sum(abs(p['difference']) > args.limit for p in rows):4d} "
              f"{statistics.median(p['difference'] for p in rows):+7.1f} "
              f"{statistics.median(p['c_share'] for p in rows):7.2f} {ratio:6.3f}  {start} -> {end}")

    groups = {}
    for p in paths:
        groups.setdefault(p["pair"], []).append(p)
    over15_all = sum(abs(p["difference"]) > 15 for p in paths)
    over25_all = sum(abs(p["difference"]) > args.limit for p in paths)
    ranked = sorted(groups.items(), key=lambda item: (-sum(abs(p["difference"]) > 15 for p in item[1]),
                                                      -len(item[1])))
    print(f"\nGroup pairs by paths over 15 ps ({len(groups)} pairs; {over15_all} paths over 15 ps, "
          f"{over25_all} over {args.limit:g} ps, of {len(paths)}):")
    print(f"{'paths':>5} {'>15':>4} {'>25':>4} {'best':>5} {'median':>7} {'share':>5} {'Cshare':>6} {'C e/e':>6}  start -> end")
    shown15 = shown25 = 0
    for (start, end), rows in ranked[:args.groups]:
        n15 = sum(abs(p["difference"]) > 15 for p in rows)
        n25 = sum(abs(p["difference"]) > args.limit for p in rows)
        shown15 += n15
        shown25 += n25
        ratio = sum(p["c_ext"] for p in rows) / max(sum(p["c_est"] for p in rows), 1e-9)
        print(f"{len(rows):5d} {n15:4d} {n25:4d} {min(p['rank'] for p in rows):5d} "
              f"{statistics.median(p['difference'] for p in rows):+7.1f} "
              f"{statistics.median(p['share'] for p in rows):5.2f} "
              f"{statistics.median(p['c_share'] for p in rows):6.2f} {ratio:6.3f}  {start} -> {end}")
    print(f"The {min(args.groups, len(ranked))} pairs listed hold {shown15} of the {over15_all} paths over 15 ps "
          f"and {shown25} of the {over25_all} over {args.limit:g} ps.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
