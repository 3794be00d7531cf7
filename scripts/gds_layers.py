#!/usr/bin/env python3
"""Compare two GDS files layer by layer, on the flattened top cell, in KLayout.

Every layer and datatype of either file is compared by the XOR of its
merged shapes, and by the texts of the top cell. The names come from the
kit's layer properties (.lyp), and from the layer map of its technology
file (.lyt) for the pairs that the properties lack. A layer named in
--allow may differ, with every datatype of that name. The exit code is 1
when any other layer differs or an input can't be read.
"""

import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def fail(message):
    print(f"gds_layers: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(properties, technology):
    """(layer, datatype) -> (name, base name), from the kit's files."""
    names = {}
    try:
        tree = ElementTree.parse(properties)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {properties}: {error}")
    for entry in tree.iter("properties"):
        source = entry.findtext("source") or ""
        found = re.fullmatch(r"\s*(\d+)/(\d+)@\d+\s*", source)
        if not found:
            continue
        pair = (int(found.group(1)), int(found.group(2)))
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").split()
        if not words:
            continue
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            base = "_".join(words[:-1])
            purpose = words[-1].lower()
            names[pair] = (base if purpose == "drawing" else f"{base}.{purpose}", base)
        else:
            names[pair] = ("_".join(words), "_".join(words))
    try:
        with open(technology) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the technology file {technology}: {error}")
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), (name, name.split(".")[0]))
    if not names:
        fail(f"no layer names in {properties} or {technology}")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        if not layout.has_cell(top_name):
            fail(f"{path} has no cell {top_name}")
        return layout, layout.cell(top_name)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells; name one with --top")
    return layout, tops[0]


def layer_index(layout, pair):
    index = layout.find_layer(*pair)
    return index if index is not None else layout.layer(*pair)


def placements(layout, top, numbers):
    """Multiset of the top cell's placements, as text, with each cell
    numbered by its name in NUMBERS, so that two layouts compare."""
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    used = set(numbers.values())
    for index, name in names.items():
        if name not in numbers:
            numbers[name] = index if index not in used else max(used) + 1
            used.add(numbers[name])
    placed = collections.Counter()
    for text, count in collections.Counter(str(inst.cell_inst) for inst in top.each_inst()).items():
        index, placement = text.split(" ", 1)
        placed[(numbers[names[int(index[1:])]], placement)] += count
    return placed


def top_texts(layout, top, index):
    return collections.Counter((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                               for shape in top.shapes(index).each(db.Shapes.STexts))


def same_cells(before, after, pair, changed_names):
    """True when the placements that differ hold nothing on the layer and
    every other cell is the same on it in both layouts."""
    for layout, top in (before, after):
        index = layer_index(layout, pair)
        for name in changed_names:
            if layout.has_cell(name) and not layout.cell(name).bbox_per_layer(index).empty():
                return False
    (layout_a, top_a), (layout_b, top_b) = before, after
    index_a = layer_index(layout_a, pair)
    index_b = layer_index(layout_b, pair)
    for cell_a in layout_a.each_cell():
        if cell_a.cell_index() == top_a.cell_index() or not layout_b.has_cell(cell_a.name):
            continue
        cell_b = layout_b.cell(cell_a.name)
        if cell_a.bbox_per_layer(index_a).empty() and cell_b.bbox_per_layer(index_b).empty():
            continue
        if not (db.Region(cell_a.begin_shapes_rec(index_a)) ^ db.Region(cell_b.begin_shapes_rec(index_b))).is_empty():
            return False
    return True


def tiled_xor(before, after, pairs, flat, threads, tile_um):
    """XOR of each layer over the flattened top cells, or over their own
    shapes alone, tile by tile."""
    processor = db.TilingProcessor()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.dbu = before[0].dbu
    # the inputs are kept here, since the processor holds no reference to them
    inputs = []
    results = {}
    script = []
    for number, pair in enumerate(pairs):
        for name, (layout, top) in ((f"a{number}", before), (f"b{number}", after)):
            index = layer_index(layout, pair)
            inputs.append(top.begin_shapes_rec(index) if flat else db.Region(top.shapes(index)))
            processor.input(name, inputs[-1])
        results[pair] = db.Region()
        processor.output(f"x{number}", results[pair])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    if pairs:
        processor.queue("; ".join(script))
        processor.execute("gds_layers")
    return {pair: region.merged() for pair, region in results.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--properties", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--allow", nargs="*", default=[], help="names of layers that may differ")
    parser.add_argument("--top", help="top cell, when a file has more than one")
    parser.add_argument("--report", help="file for the report, besides standard output")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--tile-um", type=float, default=10.0)
    parser.add_argument("--flat", action="store_true",
                        help="XOR every layer flat, without first proving equal layers by the hierarchy")
    args = parser.parse_args()
    start = time.time()

    names = layer_names(args.properties, args.tech)
    known = {name for pair in names.values() for name in pair}
    unknown = [name for name in args.allow if name not in known and not re.fullmatch(r"\d+/\d+", name)]
    if unknown:
        fail(f"--allow names no layer of the kit: {' '.join(unknown)}")

    before = read_layout(args.before, args.top)
    after = read_layout(args.after, args.top)
    if abs(before[0].dbu - after[0].dbu) > 1e-12:
        fail(f"database units differ: {before[0].dbu} and {after[0].dbu} um")
    dbu = before[0].dbu
    pairs = sorted({(info.layer, info.datatype) for layout, _ in (before, after)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    read_s = time.time() - start

    # A layer is equal without a flat XOR where the placements that differ
    # hold nothing on it, the cells are the same on it and so are the top
    # cell's own shapes. The other layers are XORed flat.
    proven = set()
    if not args.flat:
        numbers = {}
        counts_a = placements(*before, numbers)
        counts_b = placements(*after, numbers)
        cell_names = {number: name for name, number in numbers.items()}
        changed = {cell_names[number] for number, _ in (counts_a - counts_b) + (counts_b - counts_a)}
        candidates = [pair for pair in pairs if same_cells(before, after, pair, changed)]
        top_xors = tiled_xor(before, after, candidates, False, args.threads, args.tile_um)
        proven = {pair for pair, region in top_xors.items() if region.is_empty()}
    hierarchy_s = time.time() - start - read_s
    xors = tiled_xor(before, after, [pair for pair in pairs if pair not in proven], True, args.threads, args.tile_um)
    xor_s = time.time() - start - read_s - hierarchy_s

    rows = []
    failed = []
    differing = 0
    for pair in pairs:
        name, base = names.get(pair, (f"{pair[0]}/{pair[1]}", f"{pair[0]}/{pair[1]}"))
        allowed = bool({name, base, f"{pair[0]}/{pair[1]}"} & set(args.allow))
        texts_a = top_texts(before[0], before[1], layer_index(before[0], pair))
        texts_b = top_texts(after[0], after[1], layer_index(after[0], pair))
        texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        region = xors.get(pair, db.Region())
        area = region.area() * dbu * dbu
        shapes = region.count()
        differs = shapes > 0 or texts > 0
        if differs:
            differing += 1
            if not allowed:
                failed.append(name)
        verdict = "equal" if not differs else "differs" if allowed else "DIFFERS"
        how = "hierarchy" if pair in proven else "flat"
        rows.append(f"{name:<14} {pair[0]:>3}/{pair[1]:<3} {verdict:<8} {area:>12.4f} {shapes:>8} {texts:>6}  "
                    f"{'yes' if allowed else 'no':<7} {how}")

    lines = [f"generated by scripts/gds_layers.py from {args.before} and {args.after}",
             f"allowed to differ: {' '.join(args.allow) if args.allow else 'none'}",
             "",
             f"{'layer':<14} {'gds':>7} {'verdict':<8} {'xor_um2':>12} {'shapes':>8} {'texts':>6}  "
             f"{'allowed':<7} compared",
             *rows,
             "",
             f"time: {read_s:.1f} s reading, {hierarchy_s:.1f} s through the hierarchy, {xor_s:.1f} s flat XOR "
             f"of {len(pairs) - len(proven)} layers on {args.threads} threads",
             (f"gds_layers: FAIL, {len(failed)} layers differ that may not: {' '.join(failed)}" if failed
              else f"gds_layers: PASS, {differing} of {len(pairs)} layers differ, each allowed")]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
