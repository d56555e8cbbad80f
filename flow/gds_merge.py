# ==============================================================================
# gds_merge.py : stream the final DEF with the cell layouts into GDS
# ==============================================================================
"""Reads the final DEF through KLayout's LEF/DEF reader with the platform's
layer map, takes every standard cell's layout from the kit's GDS files and
keeps the cells as instances.

    python gds_merge.py --def FINAL.def --out FINAL.gds --platform DIR
                        [--lef FILE ...] [--empty REGEX]
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def def_masters(path):
    """Cell names of the DEF's components, which leaves out the via cells."""
    masters = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[],
                        help="macro LEF, after the technology and cell LEFs")
    parser.add_argument("--empty", default="^fake",
                        help="cells that may have no layout of their own")
    args = parser.parse_args()

    # Technology and layer map
    tech = db.Technology()
    tech.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config

    # The .lyt names its LEF relative to the DEF's folder, so every LEF is
    # given here by its full path instead, or the vias would be lost.
    lef_dir = os.path.join(args.platform, "lef")
    config.lef_files = ([os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + [os.path.abspath(path) for path in args.lef])
    config.read_lef_with_def = False
    cell_gds = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    config.macro_layout_files = cell_gds
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells without a layout
    known = set()
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        known.update(cell.name for cell in library.each_cell())
    allowed = re.compile(args.empty)
    used = def_masters(args.def_file)
    missing = sorted(name for name in used if name not in known and not allowed.search(name))
    if missing:
        sys.exit(f"no layout for {len(missing)} cells, such as {missing[0]}")

    # The fake memories have no layout. Their LEF outline and obstructions
    # would stand as metal in the GDS, so the cells are left empty.
    emptied = 0
    for name in sorted(used - known):
        cell = layout.cell(name)
        cell.clear_shapes()
        cell.clear_insts()
        emptied += 1

    layout.write(args.out)
    print(f"GDS: {args.out}, top {top.name}, {len(used)} cell types, {emptied} left empty")


if __name__ == "__main__":
    main()
