#!/usr/bin/env python3
# ============================================================================
# route_gate.py : CI gate on the routed layout
# ============================================================================
"""Fails on an unconstrained timing end, a constraint that matches nothing,
an illegal macro, an unconnected supply pin, an unrouted net, a router DRC
violation, or negative slack that signoff/pending does not list."""

import argparse
import csv
import fnmatch
import os
import re
import sys

NOT_FOUND = re.compile(r"\[WARNING STA-\d+\].*(?:not found|names nothing|matches nothing)")


def pending_keys(path, block):
    keys = []
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and words[0].count(":") >= 2:
                name, check, item = words[0].split(":", 2)
                if fnmatch.fnmatch(block, name):
                    keys.append((check, item))
    return keys


def constraint_warnings(log):
    """Warnings while the constraints are read, between the session's marks."""
    inside = False
    found = []
    for line in log.splitlines():
        if line.startswith("Gate: reading constraints"):
            inside = True
        elif line.startswith("Gate: constraints read"):
            inside = False
        elif inside and NOT_FOUND.search(line):
            found.append(line.strip())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--findings", required=True, help="gate.tsv of the routed layout")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--block", required=True)
    args = parser.parse_args()

    folder = os.path.dirname(args.findings)
    failures = []

    def check(ok, name, detail):
        print(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    try:
        with open(args.findings) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        log = open(os.path.join(folder, "gate.log")).read()
        drc = open(os.path.join(folder, "drc.rpt")).read()
    except OSError as error:
        check(False, "inputs", str(error))
        return 1

    # Constraints
    ends = [row for row in rows if row["check"] == "constraints" and row["item"] == "ends"]
    check(len(ends) == 1 and ends[0]["value"] == "0", "unconstrained ends",
          f"{ends[0]['value']} {ends[0]['detail']}".strip() if ends else "no count")
    for row in rows:
        if row["check"] == "constraints" and row["item"] == "macro_pins":
            print(f"note  {row['value']} macro input pins {row['detail']}")
    warnings = constraint_warnings(log)
    check("Gate: constraints read" in log and not warnings, "constraints that match nothing",
          f"{len(warnings)}" + (f", such as {warnings[0]}" if warnings else ""))

    # Layout
    macros = [row for row in rows if row["check"] == "macro"]
    illegal = [row for row in macros if row["value"] != "0"]
    check(macros and not illegal, "macros",
          f"{len(illegal)} of {len(macros)} illegal" + (f": {illegal[0]['item']} {illegal[0]['detail']}" if illegal else ""))
    for row in rows:
        if row["check"] == "supply":
            check(row["value"] == "0", "supply pins", f"{row['value']} unconnected {row['detail']}".strip())
        elif row["check"] == "routing":
            check(row["value"] == "0", "unrouted nets", f"{row['value']} {row['detail']}".strip())
    markers = len(re.findall(r"^\s*violation type", drc, re.MULTILINE))
    check(markers == 0, "router DRC", f"{markers} violations")

    # Slack
    pending = pending_keys(args.pending, args.block)
    slacks = [row for row in rows if row["check"] == "slack"]
    check(len(slacks) == 4, "slack figures", f"{len(slacks)} of 4")
    for row in slacks:
        value = float(row["value"])
        listed = any(check_name == "slack" and fnmatch.fnmatch(row["item"], item) for check_name, item in pending)
        if value < 0 and listed:
            print(f"open  slack {row['item']}: {value:+.1f} ps, listed in {args.pending}")
        else:
            check(value >= 0, f"slack {row['item']}", f"{value:+.1f} ps")

    print(f"{len(failures)} of the gate's checks failed" if failures else "routed layout passes the gate")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
