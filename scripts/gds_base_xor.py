#!/usr/bin/env python3
"""XOR of two GDS files on every layer but M1 to M7 and the vias between them"""

import argparse
import os
import re
import sys

import klayout.db as db

# Layers that a metal-only change may touch, by their names in the platform's layer map
METALS = [f"M{n}" for n in range(1, 8)]
VIAS = [f"V{n}" for n in range(1, 7)]


def stop(message):
    print(f"gds_base_xor: {message}")
    sys.exit(2)


def read_layer_map(path):
    """Names and GDS layer/datatype pairs of the DEF reader's layer map in a .lyt file."""
    if not os.path.isfile(path):
        stop(f"no layer map file {path}")
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not block:
        stop(f"{path} has no layer map for LEF and DEF")
    entries = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block.group(1)):
        entries[name] = (int(layer), int(datatype))
    return entries


def skipped_layers(entries):
    """Layer/datatype pairs of M1 to M7 and V1 to V6, with their pin and label shapes."""
    missing = [name for name in METALS + VIAS if name not in entries]
    if missing:
        stop(f"the layer map has no entry for {', '.join(missing)}")
    skipped = {}
    for name, pair in entries.items():
        if name.split(".")[0] in METALS + VIAS:
            skipped[pair] = name
    return skipped


def read_both(first, second):
    """Both files in one layout, so that the deep boolean works on one hierarchy."""
    for path in (first, second):
        if not os.path.isfile(path):
            stop(f"no GDS file {path}")
    layout = db.Layout()
    layout.read(first)
    if len(layout.top_cells()) != 1:
        stop(f"{first} has {len(layout.top_cells())} top cells, not one")
    top_first = layout.top_cell()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    layout.read(second, options)
    others = [cell for cell in layout.top_cells() if cell.cell_index() != top_first.cell_index()]
    if len(others) != 1:
        stop(f"{second} has {len(others)} top cells, not one")
    return layout, top_first, others[0]


def texts_of(cell, index):
    found = set()
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(first, second, layer_map, threads):
    entries = read_layer_map(layer_map)
    skipped = skipped_layers(entries)
    names = {pair: name for name, pair in entries.items()}
    layout, top_first, top_second = read_both(first, second)
    if top_second.name.split("$")[0] != top_first.name:
        stop(f"top cells differ: {top_first.name} and {top_second.name}")

    store = db.DeepShapeStore()
    store.threads = threads
    differing = 0
    compared = 0
    print(f"{'layer':<10} {'name':<10} {'first':>9} {'second':>9} {'xor':>7} {'texts':>6}")
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        pair = (info.layer, info.datatype)
        if pair in skipped:
            continue
        compared += 1
        shapes_first = db.Region(top_first.begin_shapes_rec(index), store)
        shapes_second = db.Region(top_second.begin_shapes_rec(index), store)
        xor = (shapes_first ^ shapes_second).count()
        texts = len(texts_of(top_first, index) ^ texts_of(top_second, index))
        print(f"{info.layer}/{info.datatype:<6} {names.get(pair, '-'):<10} {shapes_first.count():>9} "
              f"{shapes_second.count():>9} {xor:>7} {texts:>6}")
        if xor or texts:
            differing += 1

    print(f"skipped: {', '.join(sorted(set(skipped.values())))}")
    if not compared:
        stop("no layer left to compare")
    if differing:
        print(f"FAIL: {differing} of {compared} compared layers differ")
        return 1
    print(f"PASS: all {compared} compared layers are equal")
    return 0


def plant(source, target, layer_map, layer_name):
    """A copy of source with one 1 um square added on the named layer, for the check's test."""
    entries = read_layer_map(layer_map)
    if layer_name not in entries:
        stop(f"the layer map has no entry for {layer_name}")
    if not os.path.isfile(source):
        stop(f"no GDS file {source}")
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    index = layout.layer(*entries[layer_name])
    box = top.bbox().center()
    top.shapes(index).insert(db.DBox(box.x * layout.dbu, box.y * layout.dbu,
                                     box.x * layout.dbu + 1.0, box.y * layout.dbu + 1.0))
    layout.write(target)
    print(f"wrote {target}: {source} with a 1 um square on {layer_name}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the first revision")
    parser.add_argument("second", nargs="?", help="GDS of the second revision")
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file (.lyt)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--plant", nargs=2, metavar=("LAYER", "OUT"),
                        help="write a copy of the first file with one square on LAYER to OUT, and stop")
    arguments = parser.parse_args()
    if arguments.plant:
        return plant(arguments.first, arguments.plant[1], arguments.layer_map, arguments.plant[0])
    if not arguments.second:
        stop("name two GDS files")
    return compare(arguments.first, arguments.second, arguments.layer_map, arguments.threads)


if __name__ == "__main__":
    sys.exit(main())
