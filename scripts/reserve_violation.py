#!/usr/bin/env python3
# ============================================================================
# reserve_violation.py : DEF copy with a wire on a reserved M7 track
# ============================================================================
"""Writes a copy of a routed DEF with one more net, whose M7 wire runs on
the first reserved track, for the check that must find it."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    track = re.search(r"^TRACKS X (\d+) DO \d+ STEP \d+ LAYER M7 ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    nets = re.search(r"^NETS \d+ ;\n", text, re.MULTILINE)
    if not (track and die and nets):
        sys.exit(f"{source} has no M7 tracks, die area or nets")
    x = int(track.group(1))
    low, high = int(die.group(2)), int(die.group(4))
    probe = f"- reserved_track_probe\n  + ROUTED M7 0 ( {x} {low + 1000} ) ( * {high - 1000} ) ;\n"
    open(target, "w").write(text[:nets.end()] + probe + text[nets.end():])


if __name__ == "__main__":
    main()
