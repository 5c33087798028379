# ============================================================================
# eco_image.py  picture of the used spares and the changed nets
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell, partition and macro LEFs")
parser.add_argument("--used", required=True, help="used spares as LEVEL/INSTANCE")
parser.add_argument("--nets", required=True, help="changed nets")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--margin", type=float, default=6.0, help="um round the change")
args = parser.parse_args()


def fail(text):
    print(f"eco_image FAIL  {text}")
    sys.exit(1)


sizes = {}
for path in args.lef:
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))

text = open(args.definition).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

cells = {}
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section):
    name, master, x, y, orient = match.groups()
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, width, height)

design = re.search(r"DESIGN (\S+)", text).group(1)
used = [line.split("/", 1)[1].strip() for line in open(args.used) if line.startswith(f"{design}/")]
missing = [name for name in used if name not in cells]
if not used or missing:
    fail(f"used spares not placed in the DEF: {missing[:3] or 'none listed'}")

# Wire segments of the changed nets, as (layer, x1, y1, x2, y2) in um
changed = {name.replace("\\", "") for name in open(args.nets).read().split()}
nets = text[text.index("\nNETS"):text.index("END NETS")]
segments = []
for entry in nets.split(";"):
    start = re.match(r"\s*-\s+(\S+)", entry)
    if not start or start.group(1).replace("\\", "") not in changed:
        continue
    for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+([^\n]*)", entry):
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", re.sub(r"RECT\s*\([^)]*\)", "", body))
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x) / scale
            y = last[1] if y == "*" else int(y) / scale
            if last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
if not segments:
    fail("no wiring of the changed nets in the DEF")

xs = [value for segment in segments for value in (segment[1], segment[3])]
ys = [value for segment in segments for value in (segment[2], segment[4])]
window = db.DBox(min(xs) - args.margin, min(ys) - args.margin, max(xs) + args.margin, max(ys) + args.margin)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("change")
kinds = ("cell", "spare", "used", "M2", "M3", "M4", "M5", "M6", "M7", "window")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(kinds, 1)}
top.shapes(layers["window"]).insert(window)
for name, (master, x, y, width, height) in cells.items():
    box = db.DBox(x, y, x + width, y + height)
    if not box.overlaps(window) or master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    kind = "used" if name in used else ("spare" if name.startswith("spare_") else "cell")
    top.shapes(layers[kind]).insert(box)
for layer, x1, y1, x2, y2 in segments:
    half = 0.02
    top.shapes(layers[layer]).insert(db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.add_missing_layers()
colours = {1: (0xd0d0d0, 0), 2: (0xf0a000, 0), 3: (0xd00000, 0), 4: (0x2060ff, 0), 5: (0x00a040, 0),
           6: (0x8000c0, 0), 7: (0x00a0a0, 0), 8: (0x806000, 0), 9: (0x404040, 0), 10: (0x000000, 1)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour, dither = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_box(window)
height = int(args.width * window.height() / window.width())
view.save_image(args.output, args.width, height)
print(f"eco_image PASS  {len(used)} used spares, {len(segments)} wire segments of {len(changed)} nets, "
      f"window x {window.left:.1f} to {window.right:.1f} um, y {window.bottom:.1f} to {window.top:.1f} um")
