#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells, in KLayout."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for path in lef_files:
        with open(path) as handle:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF files are named here with their full paths, because the
    # technology file's own list counts from the DEF's folder and a DEF read
    # from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # the cells keep only their names, and take their layouts from the GDS
    masters = macro_names(args.lef[1:])
    for cell in layout.each_cell():
        if cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [cell.name for cell in merged.each_cell()
               if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
    orphans = [cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    for name in missing:
        print(f"gds_merge: cell {name} has no layout")
    for name in orphans:
        print(f"gds_merge: cell {name} is placed nowhere")
    if missing or orphans:
        sys.exit(1)

    merged.write(args.out)
    print(f"gds_merge: wrote {args.out}, {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
