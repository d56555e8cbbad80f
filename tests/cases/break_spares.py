#!/usr/bin/env python3
# ============================================================================
# break_spares.py : bad layouts for the spare cell check
# ============================================================================

import argparse
import re
import sys

BREAKS = {
    "missing": "spare_regs_3_xor0",
    "floating": "spare_grid_5_nand1",
    "loaded": "spare_bank2_1_inv0",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--break", dest="kind", choices=sorted(BREAKS), required=True)
    args = parser.parse_args()

    cell = BREAKS[args.kind]
    text = open(args.layout).read()
    components = text.index("\nCOMPONENTS ")
    nets = text.index("\nNETS ")
    pin = re.compile(rf"\(\s*{cell}\s+(\w+)\s*\)")
    if not re.search(rf"^\s*- {cell} ", text[components:nets], re.M):
        sys.exit(f"no cell {cell} in {args.layout}")

    if args.kind == "missing":
        # The cell and every connection to it are removed.
        line = re.compile(rf"^\s*- {cell} [^;]*;\n", re.M)
        head = line.sub("", text[:nets], count=1)
        head = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - 1} ;", head, count=1, flags=re.M)
        text = head + pin.sub("", text[nets:])
    elif args.kind == "floating":
        # Input B comes off the tie net.
        head, tail = text[:nets], text[nets:]
        tail, count = re.subn(rf"\(\s*{cell}\s+B\s*\)", "", tail, count=1)
        if count != 1:
            sys.exit(f"{cell}/B is on no net")
        text = head + tail
    else:
        # Output Y joins the first functional net.
        head, tail = text[:nets], text[nets:]
        match = re.search(r"^\s*- (?!spare_)(\S+)\s+(\(\s*(?!PIN)\S+\s+\S+\s*\))", tail, re.M)
        if not match:
            sys.exit("no functional net to load")
        tail = tail[:match.end(2)] + f" ( {cell} Y )" + tail[match.end(2):]
        text = head + tail

    with open(args.output, "w") as out:
        out.write(text)
    print(f"{args.output}: {args.kind} {cell}")


if __name__ == "__main__":
    main()
