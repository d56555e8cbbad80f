#!/usr/bin/env python3
# ============================================================================
# hold_kinds.py : hold paths by kind, with their clock skew
# ============================================================================
"""Sorts the hold paths of a JSON path report by kind: scan chain links,
port inputs, reset inputs, links whose launch and capture clocks differ in
clock gates or in the SRAM clock branches, and functional paths. Prints for
each kind the count under the limit, the least slack and the median skew
(capture minus launch clock arrival)."""

import argparse
import json
import statistics
import sys


def kind(check):
    start, end = check["startpoint"], check["endpoint"]
    launch = check.get("source_clock_path") or []
    capture = check.get("target_clock_path") or []
    if "/" not in start:
        return "reset input" if start.startswith("rst_") else f"port input ({start.split('[')[0]})"
    gates = [sum(1 for point in path if point["cell"].startswith("ICG")) for path in (launch, capture)]
    sram = [any("sram_clock" in point.get("net", "") for point in path) for path in (launch, capture)]
    link = end.endswith("/SI")
    name = "chain link" if link else "functional"
    if gates[0] != gates[1]:
        name += " across a clock gate"
    elif sram[0] != sram[1]:
        name += " across an SRAM clock branch"
    elif launch and capture and launch[-1].get("net") == capture[-1].get("net"):
        name += " on one leaf"
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report_checks -format json of hold paths")
    parser.add_argument("--limit", type=float, default=15.0, help="slack limit in ps")
    args = parser.parse_args()

    text = open(args.report).read()
    checks = json.loads(text[text.index("{"):])["checks"]
    if not checks:
        print("FAIL  no hold path in the report")
        return 1
    kinds = {}
    for check in checks:
        slack = 1e12 * check["slack"]
        if slack >= args.limit:
            continue
        launch = check.get("source_clock_path") or []
        capture = check.get("target_clock_path") or []
        skew = 1e12 * ((capture[-1]["arrival"] if capture else 0.0) - (launch[-1]["arrival"] if launch else 0.0))
        kinds.setdefault(kind(check), []).append((slack, skew, check["endpoint"]))
    nearest = min(1e12 * check["slack"] for check in checks)
    print(f"{len(checks)} ends read, least slack {nearest:+.1f} ps; under {args.limit:.0f} ps by kind:")
    print(f"{'kind':48s} {'ends':>5s} {'misses':>6s} {'least':>7s} {'skew':>7s}  example")
    for name, rows in sorted(kinds.items(), key=lambda item: -len(item[1])):
        least = min(rows)
        print(f"{name:48s} {len(rows):5d} {sum(1 for row in rows if row[0] < 0):6d} {least[0]:+7.1f} "
              f"{statistics.median(row[1] for row in rows):+7.1f}  {least[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
