#!/usr/bin/env python3
# ============================================================================
# clock_arrivals.py : clock arrival differences, estimate against extraction
# ============================================================================
"""Compares the launch and capture clock arrivals of the worst setup ends
between a global-route timing and an extracted timing of one layout, both
as JSON path reports of flow/analysis/path_points.tcl. Differences are
extracted minus estimated, in ps."""

import argparse
import statistics

from slack_breakdown import load_paths, parts

TOLERANCE_PS = 25.0


def spread(values):
    return (f"median {statistics.median(values):+6.1f}   least {min(values):+6.1f}   "
            f"most {max(values):+6.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimated", required=True, help="paths timed at global route (JSON)")
    parser.add_argument("--extracted", required=True, help="the same ends timed on extraction (JSON)")
    args = parser.parse_args()

    estimated = load_paths(args.estimated)
    extracted = load_paths(args.extracted)
    ends = [end for end in extracted if end in estimated]
    differences = {key: [] for key in ("launch", "capture", "slack", "clock_free")}
    for end in ends:
        before, after = parts(estimated[end]), parts(extracted[end])
        launch = 1e12 * (after["launch"] - before["launch"])
        capture = 1e12 * (after["capture"] - before["capture"])
        slack = 1e12 * (after["slack"] - before["slack"])
        differences["launch"].append(launch)
        differences["capture"].append(capture)
        differences["slack"].append(slack)
        differences["clock_free"].append(slack - capture + launch)

    print(f"{len(ends)} ends in both reports, extracted minus estimated (ps)")
    for key in ("launch", "capture", "slack"):
        print(f"  {key:<8} {spread(differences[key])}")
    for key, label in (("slack", "ends over"), ("clock_free", "ends over without clock differences")):
        over = sum(1 for value in differences[key] if abs(value) > TOLERANCE_PS)
        print(f"  {label}: {over}")


if __name__ == "__main__":
    main()
