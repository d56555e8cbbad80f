#!/usr/bin/env python3
# ==============================================================================
# spef_subset.py : the nets of a list, cut from a SPEF file
# ==============================================================================
"""Writes a SPEF file that keeps the header and name map of the input and
the D_NET sections of the listed nets alone, so that a timer that has read
another SPEF first takes new values for those nets only. Every listed net
that the input lacks is reported, and the script fails."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--optional", help="file of listed nets that the input may lack, such as nets with one pin")
    args = parser.parse_args()

    wanted = {line.strip() for line in open(args.nets) if line.strip()}
    optional = set()
    if args.optional:
        optional = {line.strip() for line in open(args.optional) if line.strip()}

    names = {}
    found = set()
    kept = 0
    with open(args.spef) as spef, open(args.out, "w") as out:
        section = "header"
        keep = True
        for line in spef:
            if section == "header" and line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*PORTS"):
                section = "ports"
            elif section != "nets" and line.startswith("*D_NET"):
                section = "nets"
            if section == "map" and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split(None, 1)
                if len(fields) != 2:
                    sys.exit(f"{args.spef}: unparsed name map line: {line.rstrip()}")
                names[fields[0]] = fields[1].strip()
            if section == "nets" and line.startswith("*D_NET"):
                name = line.split()[1]
                name = names.get(name, name)
                plain = name.replace("\\", "")
                keep = name in wanted or plain in wanted
                if keep:
                    found.add(name if name in wanted else plain)
                    kept += 1
            if section != "nets" or keep:
                out.write(line)

    missing = sorted(wanted - found - optional)
    if missing:
        sys.exit(f"{args.spef}: {len(missing)} listed nets have no D_NET, first {missing[:5]}")
    print(f"{args.out}: {kept} of {len(wanted)} listed nets")


if __name__ == "__main__":
    main()
