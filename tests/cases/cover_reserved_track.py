#!/usr/bin/env python3
# ============================================================================
# cover_reserved_track.py : abstract with one reserved M7 track blocked
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import check_abstract  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to copy")
    parser.add_argument("--def", dest="def_path", required=True, help="layout with the M7 track grid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = check_abstract.read_def(args.def_path)
    tracks = check_abstract.reserved_tracks(design)
    if not tracks:
        sys.exit(f"no {check_abstract.RESERVED_LAYER} track grid in {args.def_path}")
    dbu = design["dbu"]
    x = tracks[len(tracks) // 2] / dbu
    height = (design["die"][3] - design["die"][1]) / dbu

    # A blockage as the flow draws it, 10 nm wide on the track's centre line
    # over the whole height, written as the first shape on the layer.
    blockage = f"     RECT  {x - 0.005:.3f} 0 {x + 0.005:.3f} {height:.3f} ;\n"
    layer = f"    LAYER {check_abstract.RESERVED_LAYER} ;\n"
    with open(args.lef) as source:
        lines = source.readlines()
    in_obs = False
    for number, line in enumerate(lines):
        in_obs = in_obs or line.strip() == "OBS"
        if in_obs and line == layer:
            lines.insert(number + 1, blockage)
            break
    else:
        sys.exit(f"no {check_abstract.RESERVED_LAYER} obstruction layer in {args.lef}")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"x = {x:.3f} um")


if __name__ == "__main__":
    main()
