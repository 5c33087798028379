#!/usr/bin/env python3
# ============================================================================
# eco_image.py  picture of the cells that an ECO added and removed
# ============================================================================
"""Draws the die, the partitions and macros and every placed cell of the
changed DEF, with the added cells in red and the places of the removed ones,
read from the start DEF, in blue, and prints where they lie."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(text):
    print(f"eco_image FAIL  {text}")
    sys.exit(1)


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} gives no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    cells = {}
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, width, height)
    return die, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="definition", required=True, help="DEF after the change")
    parser.add_argument("--start", required=True, help="DEF before the change")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, partition and macro LEFs")
    parser.add_argument("--added", required=True, help="added cells, a name first on each line")
    parser.add_argument("--removed", required=True, help="removed cells, a name first on each line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, cells = read_def(arguments.definition, sizes)
    _, start_cells = read_def(arguments.start, sizes)
    added = [line.split()[0].replace("\\", "") for line in open(arguments.added) if line.strip()]
    removed = [line.split()[0].replace("\\", "") for line in open(arguments.removed) if line.strip()]
    missing = [name for name in added if name not in cells] + [name for name in removed if name not in start_cells]
    if missing:
        fail(f"{len(missing)} cells not placed in their DEF, first {missing[0]}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {key: layout.layer(number, 0) for number, key in enumerate(("outline", "block", "cell", "added", "removed"), 1)}
    top.shapes(layers["outline"]).insert(db.DBox(*die))
    for name, (master, x, y, width, height) in cells.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        kind = "added" if name in added else ("block" if not master.endswith(("_L", "_SL", "_R")) else "cell")
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    for name in removed:
        master, x, y, width, height = start_cells[name]
        top.shapes(layers["removed"]).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.add_missing_layers()
    colours = {1: (0x000000, 1, 2), 2: (0x4060a0, 1, 2), 3: (0xc8c8c8, 0, 0), 4: (0xd00000, 0, 1), 5: (0x0050ff, 0, 1)}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        colour, dither, width = colours[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
        view.set_layer_properties(node, properties)
        node.next()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)

    def extent(names, table):
        xs = [table[name][1] for name in names]
        ys = [table[name][2] for name in names]
        return f"x {min(xs):.1f} to {max(xs):.1f} um, y {min(ys):.1f} to {max(ys):.1f} um"

    print(f"eco_image PASS  {len(added)} added cells ({extent(added, cells)}), "
          f"{len(removed)} removed ({extent(removed, start_cells)})")


if __name__ == "__main__":
    main()
