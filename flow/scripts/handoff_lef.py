#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py  LEF abstract of a routed level from its DEF
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--supply-layers", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Orientation of a placed pin: (x, y) of its shape to (x, y) on the die
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(text):
    print(f"handoff_lef: {text}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{arguments.definition}: no {name} section")
    return match.group(1)


def micron(value, dbu):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


try:
    text = open(arguments.definition).read()
except OSError as error:
    fail(f"cannot read {arguments.definition}: {error.strerror}")

design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
if not design or not units or not die:
    fail(f"{arguments.definition}: no DESIGN, UNITS or rectangular DIEAREA")
design = design.group(1)
dbu = int(units.group(1))
x0, y0, x1, y1 = (int(value) for value in die.groups())
if (x0, y0) != (0, 0):
    fail(f"{arguments.definition}: die does not start at the origin")

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
pins = []
for statement in section(text, "PINS").split(";"):
    if not statement.strip():
        continue
    head = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$", statement, re.S)
    if not head:
        fail(f"unparsed pin: {statement.strip()[:80]}")
    name, rest = head.group(1), head.group(3)
    use = re.search(r"\+\s+USE\s+(\w+)", rest)
    if use and use.group(1) != "SIGNAL":
        continue
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
    place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
    shapes = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
    if not direction or not place or not shapes or place.group(3) not in ORIENT:
        fail(f"pin {name} has no direction, placement or shape")
    px, py, orient = int(place.group(1)), int(place.group(2)), ORIENT[place.group(3)]
    rects = []
    for layer, *corners in shapes:
        ax, ay = orient(int(corners[0]), int(corners[1]))
        bx, by = orient(int(corners[2]), int(corners[3]))
        rects.append((layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)))
    pins.append((name, direction.group(1), rects))

# ----------------------------------------------------------------------------
# Supply pins and used layers
# ----------------------------------------------------------------------------
# Supply pins are the special wires of each supply net on the named layers,
# with square ends as special wiring has. Every other layer that carries
# wiring of the level is blocked over the whole die.
supplies = {}
used_layers = set()
wire = re.compile(r"(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)(.*?)(?=\+\s+ROUTED|\bNEW\b|$)", re.S)
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
for statement in section(text, "SPECIALNETS").split(";"):
    if not statement.strip():
        continue
    head = re.match(r"\s*-\s+(\S+)", statement)
    use = re.search(r"\+\s+USE\s+(\w+)", statement)
    if not head or not use:
        fail(f"unparsed special net: {statement.strip()[:80]}")
    if use.group(1) not in ("POWER", "GROUND"):
        continue
    name = head.group(1)
    shapes = supplies.setdefault(name, {"use": use.group(1), "rects": []})
    for layer, width, rest in wire.findall(statement):
        width = int(width)
        points = point.findall(rest)
        if width == 0 or len(points) != 2:
            continue
        (ax, ay), (bx, by) = points
        ax, ay = int(ax), int(ay)
        bx = ax if bx == "*" else int(bx)
        by = ay if by == "*" else int(by)
        if layer not in arguments.supply_layers:
            used_layers.add(layer)
            continue
        half = width // 2
        if ax == bx:
            rect = (layer, ax - half, min(ay, by), ax + half, max(ay, by))
        elif ay == by:
            rect = (layer, min(ax, bx), ay - half, max(ax, bx), ay + half)
        else:
            fail(f"special wire of {name} on {layer} is not straight")
        shapes["rects"].append(rect)
for name, shapes in supplies.items():
    if not shapes["rects"]:
        fail(f"supply net {name} has no wire on {' '.join(arguments.supply_layers)}")
if not supplies:
    fail("no supply nets in SPECIALNETS")

for layer in re.findall(r"(?:\+\s+ROUTED|\bNEW)\s+(M\d+)\b", section(text, "NETS")):
    used_layers.add(layer)
for name, _, rects in pins:
    used_layers.update(rect[0] for rect in rects)
used_layers -= set(arguments.supply_layers)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "UNITS",
    f"    DATABASE MICRONS {dbu} ;",
    "END UNITS",
    "",
    f"MACRO {design}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {design} 0 0 ;",
    f"  SIZE {micron(x1, dbu)} BY {micron(y1, dbu)} ;",
    "  SYMMETRY X Y ;",
]


def pin_lines(name, direction, use, rects):
    block = [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    layer = None
    for rect in sorted(rects):
        if rect[0] != layer:
            layer = rect[0]
            block.append(f"      LAYER {layer} ;")
        block.append("        RECT " + " ".join(micron(value, dbu) for value in rect[1:]) + " ;")
    block += ["    END", f"  END {name}"]
    return block


for name, direction, rects in sorted(pins):
    lines += pin_lines(name, direction, "SIGNAL", rects)
for name, shapes in sorted(supplies.items()):
    lines += pin_lines(name, "INOUT", shapes["use"], shapes["rects"])

lines.append("  OBS")
for layer in sorted(used_layers, key=lambda name: int(name[1:])):
    lines += [f"    LAYER {layer} ;", f"      RECT 0 0 {micron(x1, dbu)} {micron(y1, dbu)} ;"]
lines += ["  END", f"END {design}", "", "END LIBRARY", ""]

with open(arguments.output, "w") as output:
    output.write("\n".join(lines))
print(f"{design}: {len(pins)} signal pins, supply pins {', '.join(sorted(supplies))} on "
      f"{' '.join(arguments.supply_layers)}, blocked layers {' '.join(sorted(used_layers))}")
