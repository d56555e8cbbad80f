#!/usr/bin/env python3
# ============================================================================
# check_sram_clocks.py : SRAM clock lead against the planned window
# ============================================================================
"""Holds the clock lead of each SRAM over its partner registers at SS, as
the flow reports it after the tree and on the extracted final layout, to
the window that the report carries."""

import argparse
import csv
import sys

COLUMNS = ["macro", "clock_net", "arrival_ps", "partners", "partner_mean_ps",
           "lead_ps", "lead_min_ps", "lead_max_ps"]


def check(path, macros):
    failures = 0
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                print(f"FAIL  {path}: columns {reader.fieldnames}")
                return 1
            rows = list(reader)
    except OSError as error:
        print(f"FAIL  {path}: {error}")
        return 1
    if len(rows) != macros:
        print(f"FAIL  {path}: {len(rows)} SRAMs, expected {macros}")
        failures += 1
    for row in rows:
        try:
            lead = float(row["lead_ps"])
            low = float(row["lead_min_ps"])
            high = float(row["lead_max_ps"])
            partners = int(row["partners"])
        except (TypeError, ValueError):
            print(f"FAIL  {path}: unreadable line for {row['macro']}")
            failures += 1
            continue
        verdict = "ok  " if low <= lead <= high and partners > 0 else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"{verdict}  {row['macro']:45s} arrival {float(row['arrival_ps']):6.1f}  "
              f"partners {partners:4d} at {float(row['partner_mean_ps']):6.1f}  lead {lead:6.1f} ps ({low:g} to {high:g})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--macros", type=int, required=True, help="number of SRAMs in the layout")
    parser.add_argument("reports", nargs="+", help="sram_clocks.tsv of a stage")
    args = parser.parse_args()

    failures = 0
    for path in args.reports:
        print(f"=== {path}")
        failures += check(path, args.macros)
    if failures:
        print(f"SRAM clocks: {failures} failures")
        return 1
    print("SRAM clocks: every lead within its window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
