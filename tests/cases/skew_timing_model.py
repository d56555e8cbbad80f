#!/usr/bin/env python3
# ============================================================================
# skew_timing_model.py : timing model with one constraint arc shifted
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", default="arr_valid")
    parser.add_argument("--arc", choices=["setup", "hold"], default="setup")
    parser.add_argument("--ps", type=float, default=-15.0, help="shift of the arc's values, negative asks less")
    args = parser.parse_args()

    with open(args.model) as source:
        text = source.read()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"no pin {args.pin} in {args.model}")
    indent = text[text.rfind("\n", 0, start) + 1:start]
    pin_end = text.find(f"\n{indent}}}", start)

    # A pin with a second arc of the kind is refused, since the timer could
    # take the arc that was not shifted.
    kind = f"timing_type : {args.arc}_rising;"
    arcs = text.count(kind, start, pin_end)
    if arcs != 1:
        sys.exit(f"{arcs} {args.arc} arcs on {args.pin}, not one")
    arc = text.find(kind, start, pin_end)
    end = text.find(f"\n{indent}  }}", arc, pin_end)
    if end < 0:
        sys.exit(f"no end to the {args.arc} arc on {args.pin}")

    def shift(match):
        values = [f"{float(value) + args.ps:g}" for value in match.group(1).split(",")]
        return f'"{",".join(values)}"'

    body, tables = re.subn(r'"([-0-9.,e]+)"', shift, text[arc:end])
    if not tables:
        sys.exit(f"no values in the {args.arc} arc on {args.pin}")
    with open(args.output, "w") as out:
        out.write(text[:arc] + body + text[end:])


if __name__ == "__main__":
    main()
