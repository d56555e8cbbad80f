#!/usr/bin/env python3
# ============================================================================
# correlate.py : global-route estimates against extracted parasitics
# ============================================================================
"""Holds the global-route estimate of a layout to its extraction: the
median capacitance ratio of the nets longer than 20 um, and the setup
slack of the 1,000 worst paths of extraction, each timed again on the
estimate through the same pins. The worst slack of each of the 1,000 worst
ends in either timing is printed beside it; there the two timings may
compare different paths."""

import argparse
import csv
import statistics
import sys

MIN_LENGTH_UM = 20.0
CAPACITANCE_TOLERANCE = 0.10
WORST_PATHS = 1000
SLACK_TOLERANCE_PS = 25.0


def read_table(path, key):
    with open(path) as handle:
        return {row[key]: row for row in csv.DictReader(handle, delimiter="\t")}


def capacitance(estimated, extracted):
    ratios = []
    for name, row in extracted.items():
        if name not in estimated or float(row["length_um"]) <= MIN_LENGTH_UM:
            continue
        before = float(estimated[name]["wire_ff"])
        if before > 0.0:
            ratios.append(float(row["wire_ff"]) / before)
    if not ratios:
        return False, "no nets over 20 um in both files"
    median = statistics.median(ratios)
    low, high = statistics.quantiles(ratios, n=10)[0], statistics.quantiles(ratios, n=10)[-1]
    ok = abs(median - 1.0) <= CAPACITANCE_TOLERANCE
    return ok, (f"median extracted over estimated wire capacitance {median:.3f} on {len(ratios)} nets "
                f"over {MIN_LENGTH_UM:.0f} um (10% to 90%: {low:.3f} to {high:.3f}; limit 1 +- {CAPACITANCE_TOLERANCE})")


def slack_by_path(rows):
    if len(rows) < WORST_PATHS:
        return False, f"{len(rows)} paths timed again on the estimate, not {WORST_PATHS}"
    differences = [float(row["extracted_ps"]) - float(row["estimated_ps"]) for row in rows[:WORST_PATHS]]
    largest = max(differences, key=abs)
    outside = sum(1 for value in differences if abs(value) > SLACK_TOLERANCE_PS)
    ends = len({row["endpoint"] for row in rows[:WORST_PATHS]})
    return outside == 0, (f"{outside} of the {WORST_PATHS} worst paths ({ends} ends) differ by over "
                          f"{SLACK_TOLERANCE_PS:.0f} ps; median {statistics.median(differences):+.1f} ps, "
                          f"largest {largest:+.1f} ps (extracted minus estimated)")


def slack_by_end(estimated, extracted):
    worst = sorted(extracted.items(), key=lambda item: float(item[1]["slack_ps"]))[:WORST_PATHS]
    missing = [name for name, _ in worst if name not in estimated]
    if missing or len(worst) < WORST_PATHS:
        return False, f"{len(missing)} of the {len(worst)} worst ends have no estimate, such as {missing[:1]}"
    differences = [float(row["slack_ps"]) - float(estimated[name]["slack_ps"]) for name, row in worst]
    largest = max(differences, key=abs)
    outside = sum(1 for value in differences if abs(value) > SLACK_TOLERANCE_PS)
    return True, (f"{outside} of the {len(worst)} worst ends differ by over {SLACK_TOLERANCE_PS:.0f} ps; "
                  f"median {statistics.median(differences):+.1f} ps, largest {largest:+.1f} ps "
                  f"(worst path of each end in each timing)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimated-capacitance", required=True)
    parser.add_argument("--extracted-capacitance", required=True)
    parser.add_argument("--estimated-slack", required=True)
    parser.add_argument("--extracted-slack", required=True)
    parser.add_argument("--path-slack", required=True,
                        help="worst extracted paths with their slack on the estimate (eco/path_slack.tsv)")
    args = parser.parse_args()

    failures = 0
    try:
        checks = [
            ("capacitance", capacitance(read_table(args.estimated_capacitance, "net"),
                                        read_table(args.extracted_capacitance, "net"))),
            ("slack", slack_by_path(list(read_table(args.path_slack, "rank").values()))),
        ]
        by_end = slack_by_end(read_table(args.estimated_slack, "endpoint"),
                              read_table(args.extracted_slack, "endpoint"))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL  correlation: {error}")
        return 1
    for name, (ok, detail) in checks:
        print(f"{'pass' if ok else 'FAIL'}  {name} correlation: {detail}")
        failures += 0 if ok else 1
    print(f"{'note' if by_end[0] else 'FAIL'}  slack by end, not the limit: {by_end[1]}")
    failures += 0 if by_end[0] else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
