#!/usr/bin/env python3
# ============================================================================
# check_margins.py : setup margin of each stage and final hold
# ============================================================================
"""Holds the setup slack at SS after each stage to the flow's stage margin,
and the final hold slack at SS and FF to zero. Each run's figures are
appended to a history file."""

import argparse
import csv
import os
import sys
import time

MARGINS_PS = [
    ("place", 70.0),
    ("cts", 40.0),
    ("grt", 20.0),
    ("final", 0.0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="flow folder with a timing.tsv for each stage")
    parser.add_argument("--history", help="TSV that each run's figures are appended to")
    args = parser.parse_args()

    failures = 0
    figures = []
    for stage, margin in MARGINS_PS:
        path = os.path.join(args.build, stage, "timing.tsv")
        try:
            with open(path) as handle:
                rows = {row["corner"]: row for row in csv.DictReader(handle, delimiter="\t")}
            setup = float(rows["ss"]["setup_wns_ps"])
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {stage} margin: no figures ({error})")
            failures += 1
            continue
        ok = setup >= margin
        print(f"{'pass' if ok else 'FAIL'}  {stage} margin: setup {setup:+.1f} ps at SS, margin {margin:+.0f} ps")
        failures += 0 if ok else 1
        figures.append((stage, "setup_ss", setup))

        if stage == "final":
            for corner in ("ss", "ff"):
                hold = float(rows[corner]["hold_wns_ps"])
                ok = hold >= 0.0
                print(f"{'pass' if ok else 'FAIL'}  final hold at {corner.upper()}: {hold:+.1f} ps")
                failures += 0 if ok else 1
                figures.append((stage, f"hold_{corner}", hold))

    if args.history:
        os.makedirs(os.path.dirname(args.history) or ".", exist_ok=True)
        fresh = not os.path.exists(args.history)
        with open(args.history, "a") as handle:
            if fresh:
                handle.write("time\tstage\tfigure\tps\n")
            stamp = time.strftime("%Y-%m-%dT%H:%M:%S")
            for stage, figure, value in figures:
                handle.write(f"{stamp}\t{stage}\t{figure}\t{value:.1f}\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
