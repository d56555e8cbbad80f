#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py : hand-off constraints against the block's own
# ============================================================================
"""Holds a hand-off SDC to plain, resolved constraints, and the slack it
gives to the slack of the project's own SDC on the same netlist and
parasitics, as sdc_slack.tcl reported both."""

import argparse
import re
import sys

# A hand-off SDC may hold only plain commands with resolved arguments.
FORBIDDEN = [
    (re.compile(r"^\s*(source|read_sdc|include|proc|package|namespace|eval)\b"), "reads or defines Tcl"),
    (re.compile(r"(?<![\w\]])/(opt|work|var|home|tmp|usr|root)/"), "names a path on this machine"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the sign-off helper"),
    (re.compile(r"^\s*(if|foreach|for|while|set)\s"), "holds Tcl control or variables"),
]
FIGURES = ("setup_wns_ps", "hold_wns_ps")


def read_slack(path):
    figures = {}
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 2 and words[0] in FIGURES:
                figures[words[0]] = float(words[1])
    return figures


def plain_faults(path):
    faults = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, start=1):
            code = line.split("#", 1)[0]
            for pattern, reason in FORBIDDEN:
                if pattern.search(code):
                    faults.append(f"line {number} {reason}: {line.strip()[:80]}")
            # Names in braces may hold '$', as the synthesized registers do.
            if "$" in re.sub(r"\{[^{}]*\}", "", code):
                faults.append(f"line {number} uses a Tcl variable: {line.strip()[:80]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="hand-off SDC")
    parser.add_argument("--reference", required=True, help="sdc_slack.tcl log with the project's SDC")
    parser.add_argument("--handoff", required=True, help="sdc_slack.tcl log with the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest difference, ps")
    args = parser.parse_args()

    failed = False
    faults = plain_faults(args.sdc)
    print(f"{'FAIL' if faults else 'pass'}  plain constraints: {len(faults)} faults in {args.sdc}")
    for fault in faults[:10]:
        print(f"      {fault}")
    failed |= bool(faults)

    reference, handoff = read_slack(args.reference), read_slack(args.handoff)
    for figure in FIGURES:
        if figure not in reference or figure not in handoff:
            print(f"FAIL  {figure}: not reported (reference {reference.get(figure)}, hand-off {handoff.get(figure)})")
            failed = True
            continue
        difference = handoff[figure] - reference[figure]
        ok = abs(difference) <= args.tolerance
        print(f"{'pass' if ok else 'FAIL'}  {figure}: project's SDC {reference[figure]:.3f}, "
              f"hand-off {handoff[figure]:.3f}, difference {difference:+.3f} ps")
        failed |= not ok

    print(f"HANDOFF SDC {'FAIL' if failed else 'PASS'}: {args.sdc}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
