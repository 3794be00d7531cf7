"""Windows that sign-off DRC draws judged, from the window clips of each draw,
and with a DEF the windows that hold standard cells and no draw judged.

Each clip holds the shapes of one window and whatever crosses its edge, so a
clip is put in the grid window whose area its cell layers (Active, M1) cover
most. The die is cut into COLUMNS x ROWS windows, as the sign-off cuts it.
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

CELL_LAYERS = [(11, 0), (19, 0)]


def grid_window(layout, columns, rows):
    top = layout.top_cell()
    region = db.Region()
    for layer, datatype in CELL_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    die_index = layout.find_layer(235, 0)
    if die_index is None:
        raise SystemExit("drc_windows: a clip has no die area (235/0)")
    die = db.Region(top.begin_shapes_rec(die_index)).bbox()
    if region.is_empty() or die.empty():
        raise SystemExit("drc_windows: a clip has no cell layers or no die")
    step_x = die.width() / columns
    step_y = die.height() / rows
    box = region.bbox()
    best = None
    for column in range(max(0, int((box.left - die.left) // step_x)), min(columns, int((box.right - die.left) // step_x) + 1)):
        for row in range(max(0, int((box.bottom - die.bottom) // step_y)), min(rows, int((box.top - die.bottom) // step_y) + 1)):
            cell = db.Box(round(die.left + column * step_x), round(die.bottom + row * step_y),
                          round(die.left + (column + 1) * step_x), round(die.bottom + (row + 1) * step_y))
            area = (region & db.Region(cell)).area()
            if best is None or area > best[0]:
                best = (area, column, row)
    return best[1], best[2], die, step_x, step_y


def cell_windows(path, columns, rows):
    """Standard cells (fill and taps too, macros not) by the grid window of their origin."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not (units and die and section):
        raise SystemExit(f"drc_windows: {path} has no units, die area or components")
    left, bottom, right, top = (int(value) for value in die.groups())
    step_x = (right - left) / columns
    step_y = (top - bottom) / rows
    counts = {}
    placed = 0
    for match in re.finditer(r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section.group(1)):
        placed += 1
        if match.group(1).startswith("fakeram"):
            continue
        window = (min(columns - 1, int((int(match.group(2)) - left) // step_x)),
                  min(rows - 1, int((int(match.group(3)) - bottom) // step_y)))
        counts[window] = counts.get(window, 0) + 1
    if not placed:
        raise SystemExit(f"drc_windows: no placed component in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="NAME=FOLDER of a sign-off output with drc/window*.gds")
    parser.add_argument("--columns", type=int, default=22)
    parser.add_argument("--rows", type=int, default=15)
    parser.add_argument("--points", default=None, help="file of 'name x y' in um to place in windows")
    parser.add_argument("--def", dest="def_file", default=None,
                        help="final DEF: list the windows that hold standard cells and no draw judged")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    judged = {}
    lines = []
    geometry = None
    for draw in args.draws:
        name, _, folder = draw.partition("=")
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            raise SystemExit(f"drc_windows: no window clips in {folder}/drc")
        windows = set()
        for clip in clips:
            layout = db.Layout()
            layout.read(clip)
            column, row, die, step_x, step_y = grid_window(layout, args.columns, args.rows)
            geometry = (die, step_x, step_y, layout.dbu)
            windows.add((column, row))
        for window in windows:
            judged.setdefault(window, []).append(name)
        lines.append(f"draw {name}: {len(clips)} clips, {len(windows)} windows")
        lines.append("  " + " ".join(f"c{c}r{r}" for c, r in sorted(windows)))

    total = args.columns * args.rows
    lines.append(f"windows judged in any draw: {len(judged)} of {total}")
    if args.points:
        die, step_x, step_y, dbu = geometry
        lines.append("points of interest, window and the draws that judged it")
        with open(args.points) as handle:
            for entry in handle:
                fields = entry.split()
                if len(fields) < 3:
                    continue
                x = float(fields[-2]) / dbu
                y = float(fields[-1]) / dbu
                window = (int((x - die.left) // step_x), int((y - die.bottom) // step_y))
                draws = judged.get(window, [])
                lines.append(f"  {fields[0]} c{window[0]}r{window[1]} {','.join(draws) if draws else 'none'}")
    if args.def_file:
        cells = cell_windows(args.def_file, args.columns, args.rows)
        left = sorted(set(cells) - set(judged))
        lines.append(f"windows that hold standard cells: {len(cells)} of {total}, judged {len(set(cells) & set(judged))}, "
                     f"left {len(left)}")
        lines.append("left, with the cells whose origin lies in each: " +
                     " ".join(f"c{c}r{r}:{cells[(c, r)]}" for c, r in left))
        empty = sorted(set(judged) - set(cells))
        lines.append(f"judged windows without a cell origin: {len(empty)}" +
                     (" " + " ".join(f"c{c}r{r}" for c, r in empty) if empty else ""))
    with open(args.report, "w") as handle:
        handle.write(f"generated by scripts/drc_windows.py from {' '.join(args.draws)}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
