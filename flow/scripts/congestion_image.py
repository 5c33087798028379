#!/usr/bin/env python3
# ============================================================================
# congestion_image.py  picture of global route overflow on the top
# ============================================================================
"""Draws the die, the partitions and macros of a DEF, and every gcell edge
of a global route congestion report, shaded by its overflow in tracks, and
prints the count of edges and tracks over capacity."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Overflow classes and their colours, lightest first
CLASSES = [(1, 0xffd27f), (2, 0xff9f40), (3, 0xff5a1f), (4, 0xc00000)]


def fail(text):
    print(f"congestion_image FAIL  {text}")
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
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} gives no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    blocks = []
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((name, int(x) / scale, int(y) / scale, width, height))
    return die, blocks


def read_congestion(path):
    edges = []
    text = open(path).read()
    for match in re.finditer(r"congestion:(\d+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", text):
        edges.append((int(match.group(1)), *[float(value) for value in match.groups()[1:]]))
    if text.count("violation type") != len(edges):
        fail(f"{path}: {text.count('violation type')} entries, {len(edges)} read")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the partitions and macros")
    parser.add_argument("--report", required=True, help="global route congestion report")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    die, blocks = read_def(arguments.definition, macro_sizes(arguments.lef))
    edges = read_congestion(arguments.report)
    if not blocks:
        fail("no partition or macro placed in the DEF")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("snap_top")
    outline = layout.layer(1, 0)
    block_layer = layout.layer(2, 0)
    top.shapes(outline).insert(db.DBox(*die))
    for name, x, y, width, height in blocks:
        top.shapes(block_layer).insert(db.DBox(x, y, x + width, y + height))
    class_layers = [layout.layer(10 + index, 0) for index in range(len(CLASSES))]
    for overflow, x1, y1, x2, y2 in edges:
        index = max(index for index, (least, colour) in enumerate(CLASSES) if overflow >= least)
        top.shapes(class_layers[index]).insert(db.DBox(x1, y1, x2, y2))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    view.add_missing_layers()
    colours = {1: (0x000000, 1), 2: (0x4060a0, 1)}
    for index, (least, colour) in enumerate(CLASSES):
        colours[10 + index] = (colour, 0)
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        colour, dither = colours[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = 2 if properties.source_layer < 10 else 1
        view.set_layer_properties(node, properties)
        node.next()
    view.zoom_fit()
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.output, arguments.width, height)

    tracks = sum(edge[0] for edge in edges)
    counts = ", ".join(f"{sum(1 for edge in edges if edge[0] == value)} at {value}"
                       for value in sorted({edge[0] for edge in edges}))
    print(f"congestion_image PASS  {len(edges)} gcell edges over capacity, {tracks} tracks in all ({counts})")


if __name__ == "__main__":
    main()
