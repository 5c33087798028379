# ============================================================================
# mask_list.py  layers whose shapes differ between two GDS files
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="layer names from the kit's technology file")
parser.add_argument("--output", required=True)
args = parser.parse_args()

names = {}
for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", open(args.tech).read()):
    names.setdefault((int(layer), int(datatype)), name)

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(args.top) is None:
        sys.exit(f"mask_list: no cell {args.top} in {path}")
    layouts.append(layout)
before, after = layouts

# Cells below the top must be the same cells in the same places. The router's
# vias are cells of their own (VIA_*) and count as wiring.
def is_via(name):
    return name.startswith("VIA_")


def placements(layout):
    top = layout.cell(args.top)
    return sorted((layout.cell(instance.cell_index).name, str(instance.trans)) for instance in top.each_inst()
                  if not is_via(layout.cell(instance.cell_index).name))

if placements(before) != placements(after):
    sys.exit("mask_list: the cells placed in the top differ, so the change is not metal-only")

def shapes(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    top = layout.cell(args.top)
    walk = db.RecursiveShapeIterator(layout, top, index)
    walk.unselect_all_cells()
    walk.select_cells("VIA_*")
    walk.select_cells(args.top)
    return db.Region(walk)

# Wiring is compared first, then each difference is held against the other
# file's whole layer round it, cells included, so that a via pad inside a
# cell's pin counts as no change of the mask.
def flat(layout, key, box):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(layout, layout.cell(args.top), index, box)).merged()


keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
rows = []
for key in keys:
    old, new = shapes(before, key), shapes(after, key)
    added = (new - old).merged()
    removed = (old - new).merged()
    if not added.is_empty():
        added = added - flat(before, key, added.bbox().enlarged(1000, 1000))
    if not removed.is_empty():
        removed = removed - flat(after, key, removed.bbox().enlarged(1000, 1000))
    if added.is_empty() and removed.is_empty():
        continue
    rows.append((names.get(key, "-"), f"{key[0]}/{key[1]}", added.count(), added.area() * before.dbu ** 2,
                 removed.count(), removed.area() * before.dbu ** 2))

with open(args.output, "w") as output:
    output.write(f"Layers of {args.top} whose merged shapes differ, read from the two GDS files\n")
    output.write(f"before  {args.before}\nafter   {args.after}\n")
    output.write(f"cells placed in {args.top}: {len(placements(after))}, the same in both\n\n")
    output.write(f"{'layer':10s} {'GDS':8s} {'added':>7s} {'um2':>9s} {'removed':>8s} {'um2':>9s}\n")
    for name, number, added, added_area, removed, removed_area in rows:
        output.write(f"{name:10s} {number:8s} {added:7d} {added_area:9.3f} {removed:8d} {removed_area:9.3f}\n")
    output.write(f"\n{len(rows)} layers differ: {' '.join(row[0] for row in rows)}\n")
print(f"mask_list: {len(rows)} layers differ")
