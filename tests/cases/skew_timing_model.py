#!/usr/bin/env python3
# ============================================================================
# skew_timing_model.py : timing model with one setup arc too small
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", default="arr_valid")
    parser.add_argument("--ps", type=float, default=15.0)
    args = parser.parse_args()

    with open(args.model) as source:
        text = source.read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"no pin {args.pin} in {args.model}")
    arc = text.find("timing_type : setup_rising;", start)
    end = text.find("\n    }", arc)
    if arc < 0 or end < 0:
        sys.exit(f"no setup arc on {args.pin}")

    def lower(match):
        values = [f"{float(value) - args.ps:g}" for value in match.group(1).split(",")]
        return f'"{",".join(values)}"'

    text = text[:arc] + re.sub(r'"([-0-9.,e]+)"', lower, text[arc:end]) + text[end:]
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
