#!/usr/bin/env python3
# ============================================================================
# spare_check.py  spare distance and free tracks of a routed level
# ============================================================================

import argparse
import bisect
import fnmatch
import re
import statistics
import sys

import numpy

from check_floorplan import (LANE_MASTER, SPARE_USED, TOP_DESIGN, matches, read_config, read_lef, read_spares,
                             read_used, spare_pattern, spare_roles)
from own_layout import CheckError, finish, run

# Free tracks are counted over each cluster's cells and this margin round
# them. Each layer's tracks lie along the axis given.
WINDOW_MARGIN = 1.0
TRACK_LAYERS  = [("M2", "Y"), ("M3", "X"), ("M4", "Y")]
LIMIT_LAYERS  = ["M3", "M4"]

# Leaf nets that a used spare flop may take its clock from: the ungated
# leaves of each domain's tree. Leaves behind clock gates and the bank
# macros' clock chains are named otherwise. The first domain must exist.
CLOCK_LEAVES = [
    ("clk_core", re.compile(r"clknet_leaf_\d+_clk_core")),
    ("rx_clk",   re.compile(r"clknet_leaf_\d+_rx_clk")),
    ("ring_clk", re.compile(r"clknet_leaf_\d+_ring_clk")),
]

# Where a point (x, y) of a pin's shape goes in each orientation of the pin
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}


# Where a point (x, y) of a cell of width w and height h lands from the cell's
# placed origin
CELL_ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),          "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),      "FS": lambda x, y, w, h: (x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),      "E":  lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),          "FE": lambda x, y, w, h: (h - y, w - x),
}


def place(rect, x, y, orient):
    corners = [ORIENTATIONS[orient](*point) for point in (rect[:2], rect[2:])]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
# Routing layers, their default wire widths and the fixed vias, in microns.
def read_technology(paths):
    routing, widths, vias = set(), {}, {}
    for path in paths:
        block = None
        layer = None
        for line in open(path):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                    block = (words[0], words[1])
                    if words[0] == "VIA":
                        vias[words[1]] = []
                elif words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    block = (words[0], words[0])
            elif words[:2] == ["END", block[1]]:
                block = None
            elif block[0] == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                routing.add(block[1])
            elif block[0] == "LAYER" and words[0] == "WIDTH" and len(words) == 2:
                widths.setdefault(block[1], float(words[1]))
            elif block[0] == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif block[0] == "VIA" and words[0] == "RECT":
                vias[block[1]].append((layer, *(float(value) for value in words[1:5])))
    missing = [layer for layer, axis in TRACK_LAYERS if layer not in routing or layer not in widths]
    if missing:
        raise CheckError(f"no routing layer {', '.join(missing)} with a width in the LEF files")
    return routing, widths, vias


# Centre of each signal pin's shapes, in the cell's own frame
def read_pins(paths):
    centres = {}
    for path in paths:
        master, pin, boxes = None, None, []
        for line in open(path):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
                centres[master] = {}
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin, boxes = words[1], []
            elif pin and words[0] == "RECT":
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                boxes.append(values)
            elif pin and words == ["END", pin]:
                if boxes:
                    centres[master][pin] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                pin = None
            elif words == ["END", master]:
                master = None
    return centres


# ----------------------------------------------------------------------------
# Routed DEF
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"[()]|[^\s()]+")


class Routed:
    """Cells, tracks and the shapes of every net on the counted layers."""

    def __init__(self, path, technology, spare):
        self.path = path
        self.leaves = {}
        self.routing, widths, lef_vias = technology
        self.spare = spare
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read DEF {path}: {error.strerror}")
        header = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not header or not units or not die:
            raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA line")
        self.design = header.group(1)
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.widths = {layer: width * self.dbu for layer, width in widths.items()}
        self.vias = {name: [(layer, *(round(value * self.dbu) for value in box)) for layer, *box in rects]
                     for name, rects in lef_vias.items()}
        self.shapes = {layer: [] for layer, axis in TRACK_LAYERS}
        self.wires = 0

        # Tracks
        self.tracks = {}
        lines = re.findall(r"^TRACKS\b.*$", text, re.M)
        for line in lines:
            match = re.fullmatch(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)\s*;\s*", line)
            if not match:
                raise CheckError(f"{path}: unparsed line: {line}")
            axis, start, count, step, layer = match.groups()
            positions = self.tracks.setdefault((layer, axis), set())
            positions.update(int(start) + k * int(step) for k in range(int(count)))
        for layer, axis in TRACK_LAYERS:
            if (layer, axis) not in self.tracks:
                raise CheckError(f"{path}: no TRACKS {axis} statement for {layer}")
        self.tracks = {key: sorted(positions) for key, positions in self.tracks.items()}

        # Sections
        self.read_section(text, "VIAS", self.via_statement, required=False)
        self.components = {}
        self.read_section(text, "COMPONENTS", self.component_statement)
        self.read_section(text, "PINS", self.pin_statement)
        self.connections = {}
        self.read_section(text, "SPECIALNETS", lambda tokens: self.net_statement(tokens, special=True))
        self.read_section(text, "NETS", lambda tokens: self.net_statement(tokens, special=False))
        if self.wires == 0:
            raise CheckError(f"{path}: no routed wire in NETS, the level is not routed")
        self.shapes = {layer: numpy.array(boxes, dtype=numpy.int64).reshape(-1, 4)
                       for layer, boxes in self.shapes.items()}

    def read_section(self, text, keyword, reader, required=True):
        match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}\b", text, re.M | re.S)
        if not match:
            if required:
                raise CheckError(f"{self.path}: no {keyword} section")
            return
        for statement in match.group(1).split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            try:
                if tokens[0] != "-" or len(tokens) < 2:
                    raise IndexError
                reader(tokens)
            except (IndexError, ValueError, KeyError, TypeError):
                raise CheckError(f"{self.path}: unparsed line in {keyword}: {' '.join(statement.split())[:100]}")

    def add(self, layer, box):
        if layer in self.shapes:
            self.shapes[layer].append(tuple(round(value) for value in box))

    # ------------------------------------------------------------------------
    # Statements of each section
    # ------------------------------------------------------------------------
    def via_statement(self, tokens):
        name, rule, rects = tokens[1], {}, []
        i = 2
        while i < len(tokens):
            if tokens[i] != "+":
                raise ValueError
            keyword = tokens[i + 1]
            if keyword == "RECT":
                x0, y0, x1, y1 = (int(tokens[k]) for k in (i + 4, i + 5, i + 8, i + 9))
                rects.append((tokens[i + 2], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                i += 11
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                end = next((k for k in range(i + 2, len(tokens)) if tokens[k] == "+"), len(tokens))
                rule[keyword] = tokens[i + 2:end]
                i = end
            else:
                raise ValueError
        if rule:
            # A generated via: its cut array, enclosed on each metal
            cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
            space_x, space_y = (int(value) for value in rule["CUTSPACING"])
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
            enclosure = [int(value) for value in rule["ENCLOSURE"]]
            offset = [int(value) for value in rule.get("OFFSET", ["0"] * 4)]
            origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, cut, top = rule["LAYERS"]
            for layer, (ex, ey), (dx, dy) in ((bottom, enclosure[:2], offset[:2]), (top, enclosure[2:], offset[2:])):
                x, y = origin_x + dx, origin_y + dy
                rects.append((layer, x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey))
        if not rects:
            raise ValueError
        self.vias[name] = rects

    def component_statement(self, tokens):
        name, master = tokens[1], tokens[2]
        location = None
        i = 3
        while i < len(tokens):
            if tokens[i] != "+":
                raise ValueError
            keyword = tokens[i + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                location = (int(tokens[i + 3]) / self.dbu, int(tokens[i + 4]) / self.dbu, tokens[i + 6], keyword)
                if tokens[i + 6] not in ORIENTATIONS:
                    raise ValueError
                i += 7
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                i += 3
            elif keyword == "UNPLACED":
                i += 2
            else:
                raise ValueError
        self.components[name] = (master, location)

    def pin_statement(self, tokens):
        pending = []
        i = 2
        while i < len(tokens):
            if tokens[i] != "+":
                raise ValueError
            keyword = tokens[i + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                i += 3
            elif keyword in ("SPECIAL", "PORT"):
                i += 2
            elif keyword == "LAYER":
                layer = tokens[i + 2]
                i += 3
                while tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    i += 2
                if [tokens[i], tokens[i + 3], tokens[i + 4], tokens[i + 7]] != ["(", ")", "(", ")"]:
                    raise ValueError
                pending.append((layer, [int(tokens[k]) for k in (i + 1, i + 2, i + 5, i + 6)]))
                i += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6]
                for layer, box in pending:
                    self.add(layer, place(box, x, y, orient))
                pending = []
                i += 7
            else:
                raise ValueError

    def net_statement(self, tokens, special):
        name = tokens[1]
        i = 2
        leaf = not special and any(pattern.fullmatch(name) for domain, pattern in CLOCK_LEAVES)
        while i < len(tokens) and tokens[i] == "(":
            if tokens[i + 3] != ")":
                raise ValueError
            if not special and self.spare.match(tokens[i + 1]):
                self.connections.setdefault(tokens[i + 1], {})[tokens[i + 2]] = name
            if leaf:
                self.leaves.setdefault(name, []).append((tokens[i + 1], tokens[i + 2]))
            i += 4
        while i < len(tokens):
            if tokens[i] != "+":
                raise ValueError
            keyword = tokens[i + 1]
            if keyword in ("ROUTED", "FIXED", "COVER"):
                i = self.route(tokens, i + 2, special)
            elif special and keyword == "RECT":
                x0, y0, x1, y1 = (int(tokens[k]) for k in (i + 4, i + 5, i + 8, i + 9))
                self.add(tokens[i + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                i += 11
            elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "NONDEFAULTRULE", "VOLTAGE"):
                i += 3
            else:
                raise ValueError

    # Wire segments, patches and vias of one ROUTED statement, up to the next
    # option. Regular wires extend half their width past each end; special
    # wires end where they are drawn.
    def route(self, tokens, i, special):
        while True:
            layer = tokens[i]
            i += 1
            if special:
                width = int(tokens[i])
                i += 1
                while tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    i += 3
            else:
                width = self.widths[layer]
            while tokens[i] in ("TAPER", "TAPERRULE", "STYLE"):
                i += 1 if tokens[i] == "TAPER" else 2
            point = None
            while i < len(tokens) and tokens[i] not in ("NEW", "+"):
                word = tokens[i]
                if word == "(":
                    end = tokens.index(")", i)
                    values = tokens[i + 1:end]
                    if len(values) not in (2, 3):
                        raise ValueError
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else (0 if special else width / 2)
                    if point is not None:
                        self.wire(layer, point, (x, y), width, extension)
                        self.wires += not special
                    point = (x, y, extension)
                    i = end + 1
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (int(tokens[k]) for k in range(i + 2, i + 6))
                    self.add(layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                    i += 7
                elif word == "MASK":
                    i += 2
                elif word == "VIRTUAL":
                    point = (int(tokens[i + 2]), int(tokens[i + 3]), 0)
                    i += 5
                elif word in self.vias:
                    i += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if i < len(tokens) and tokens[i] in ORIENTATIONS:
                        raise ValueError
                    if i < len(tokens) and tokens[i] == "DO":
                        columns, rows, step_x, step_y = (int(tokens[k]) for k in (i + 1, i + 3, i + 5, i + 6))
                        i += 7
                    for column in range(columns):
                        for row in range(rows):
                            x, y = point[0] + column * step_x, point[1] + row * step_y
                            for via_layer, x0, y0, x1, y1 in self.vias[word]:
                                self.add(via_layer, (x + x0, y + y0, x + x1, y + y1))
                    others = [via_layer for via_layer, *box in self.vias[word]
                              if via_layer in self.routing and via_layer != layer]
                    layer = others[0] if others else layer
                else:
                    raise ValueError
            if i >= len(tokens) or tokens[i] == "+":
                return i
            i += 1

    def wire(self, layer, start, end, width, extension):
        (x0, y0, start_extension), (x1, y1) = start, end
        if x0 != x1 and y0 != y1:
            raise ValueError
        half = width / 2
        low, high = (start_extension, extension) if (x0, y0) <= (x1, y1) else (extension, start_extension)
        if y0 == y1:
            box = (min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + half)
        else:
            box = (x0 - half, min(y0, y1) - low, x0 + half, max(y0, y1) + high)
        self.add(layer, box)

    # ------------------------------------------------------------------------
    # Free tracks
    # ------------------------------------------------------------------------
    def free_tracks(self, layer, axis, window):
        x0, y0, x1, y1 = window
        positions = self.tracks[(layer, axis)]
        low, high = (x0, x1) if axis == "X" else (y0, y1)
        first = bisect.bisect_left(positions, low)
        last = bisect.bisect_right(positions, high)
        shapes = self.shapes[layer]
        inside = shapes[(shapes[:, 2] >= x0) & (shapes[:, 0] <= x1) & (shapes[:, 3] >= y0) & (shapes[:, 1] <= y1)]
        taken = set()
        for box in inside:
            low, high = (box[0], box[2]) if axis == "X" else (box[1], box[3])
            taken.update(range(max(first, bisect.bisect_left(positions, low)),
                               min(last, bisect.bisect_right(positions, high))))
        return last - first - len(taken)


# ----------------------------------------------------------------------------
# Clusters and control registers
# ----------------------------------------------------------------------------
def cell_box(masters, master, location):
    x, y, orient, status = location
    width, height = masters[master].width, masters[master].height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_point(layout, masters, pins, instance, pin):
    master, location = layout.components.get(instance, (None, None))
    if not location or pin not in pins.get(master, {}):
        return None
    x, y, orient, status = location
    dx, dy = CELL_ORIENTATIONS[orient](*pins[master][pin], masters[master].width, masters[master].height)
    return (x + dx, y + dy)


# A cluster is full when every cell of the settings stands in the DEF with
# its master and none is listed as used. A cluster with a used cell is spent:
# it still covers the registers that the change took it for, and its cells
# count where they stand.
def read_clusters(layout, listed, roles, masters, used):
    full, spent, problems = {}, {}, []
    for cluster in sorted(listed):
        cells, missing, taken = [], [], []
        for role, master in roles.items():
            name = f"{cluster}_{role}"
            placed = layout.components.get(name)
            if name in used:
                taken.append(name)
            else:
                # A cell wired into the logic must be listed as used.
                ties = (f"{cluster}_lo", f"{cluster}_hi")
                wired = sorted(f"{pin} on {net}" for pin, net in layout.connections.get(name, {}).items() if net not in ties)
                if wired:
                    problems.append(f"{name} is wired into the logic ({', '.join(wired[:3])}) but not listed as used")
            if placed and placed[0] == master and placed[1]:
                cells.append(placed)
            elif name not in used:
                missing.append(role)
        if missing and not cells:
            problems.append(f"cluster {cluster} has no cell in the DEF")
            continue
        if missing:
            problems.append(f"cluster {cluster} has {len(cells)} of {len(roles)} cells in the DEF, "
                            f"missing {' '.join(missing[:4])}{' and more' if len(missing) > 4 else ''}")
            continue
        if not cells:
            continue
        boxes = [cell_box(masters, master, location) for master, location in cells]
        entry = {
            "origins": numpy.array([location[:2] for master, location in cells]),
            "box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                    max(box[2] for box in boxes), max(box[3] for box in boxes)),
            "used": sorted(taken),
        }
        (spent if taken else full)[cluster] = entry
    placed = {layout.spare.match(name).group(1) for name in layout.components if layout.spare.match(name)}
    unlisted = sorted(placed - set(listed))
    if unlisted:
        problems.append(f"clusters placed but not listed: {' '.join(unlisted)}")
    return full, spent, problems


def control_registers(layout, settings):
    cells = settings.get("SPARE_REGISTER_CELLS", "SDFH*")
    names = settings.get("SPARE_REGISTERS", "*").split()
    registers = {name: location[:2] for name, (master, location) in layout.components.items()
                 if location and fnmatch.fnmatchcase(master, cells)
                 and not layout.spare.match(name) and matches(name, names)}
    if not registers:
        raise CheckError(f"{layout.path}: no {cells} flop matches {' '.join(names)}")
    return registers


# Distance along the axes from each register to the farthest cell origin of
# each cluster, registers by row and clusters by column
def farthest_cells(points, clusters, names):
    columns = []
    for name in names:
        origins = clusters[name]["origins"]
        columns.append((numpy.abs(points[:, None, 0] - origins[None, :, 0])
                        + numpy.abs(points[:, None, 1] - origins[None, :, 1])).max(axis=1))
    return numpy.stack(columns, axis=1)


# Nearest pin of an ungated leaf of each domain to every spare flop's clock
# pin, as (net, distance) by flop and domain
def nearest_leaves(layout, masters, pins):
    flops = {name for name, (master, location) in layout.components.items()
             if layout.spare.match(name) and location and "CLK" in pins.get(master, {})}
    if not flops:
        raise CheckError(f"{layout.path}: no spare flop with a CLK pin")
    leaves = {}
    for domain, pattern in CLOCK_LEAVES:
        points = [(net, point) for net, connections in layout.leaves.items() if pattern.fullmatch(net)
                  for instance, pin in connections if instance not in flops
                  for point in [pin_point(layout, masters, pins, instance, pin.replace("\\", ""))] if point]
        if points:
            leaves[domain] = points
    first = CLOCK_LEAVES[0][0]
    if first not in leaves:
        raise CheckError(f"{layout.path}: no pin on a net like clknet_leaf_*_{first}, "
                         f"so no ungated {first} leaf for the spare flops")
    nearest = {}
    for flop in sorted(flops):
        x, y = pin_point(layout, masters, pins, flop, "CLK")
        nearest[flop] = {}
        for domain, points in leaves.items():
            net, point = min(points, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))
            nearest[flop][domain] = (net, abs(point[0] - x) + abs(point[1] - y))
    return nearest, [domain for domain, pattern in CLOCK_LEAVES if domain in leaves]


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def write_list(path, layout, listed, used, leaves, domains):
    cluster_of = {f"{cluster}_{role}": cluster for cluster, entry in listed.items() for role in entry["cells"]}
    header = ["instance", "cell", "x", "y", "orientation", "cluster", "tie_net", "used"]
    for domain in domains:
        header += [f"{domain}_leaf", f"{domain}_um"]
    rows = [header]
    for name in sorted(name for name in layout.components if layout.spare.match(name)):
        master, (x, y, orient, status) = layout.components[name]
        nets = ",".join(sorted(set(layout.connections.get(name, {}).values()))) or "-"
        row = [name, master, f"{x:.3f}", f"{y:.3f}", orient, cluster_of.get(name, "-"), nets,
               "yes" if name in used else "-"]
        for domain in domains:
            net, distance = leaves.get(name, {}).get(domain, ("-", None))
            row += [net, "-" if distance is None else f"{distance:.2f}"]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(path, "w") as text:
        for row in rows:
            text.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")


def draw(path, width, layout, masters, registers, clusters):
    import klayout.db as db
    import klayout.lay as lay

    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell(layout.design)
    layers = {kind: picture.layer(number, 0) for number, kind in enumerate(("die", "block", "register", "spare"), 1)}
    top.shapes(layers["die"]).insert(db.DBox(*layout.die))
    for name, (master, location) in layout.components.items():
        if location and master in masters and masters[master].kind.startswith("BLOCK"):
            top.shapes(layers["block"]).insert(db.DBox(*cell_box(masters, master, location)))
    for x, y in registers.values():
        top.shapes(layers["register"]).insert(db.DBox(x, y, x + 0.4, y + 0.27))
    for cluster in clusters.values():
        top.shapes(layers["spare"]).insert(db.DBox(*cluster["box"]))

    view = lay.LayoutView()
    view.show_layout(picture, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.max_hier()
    view.add_missing_layers()
    colours = {1: (0x000000, 1), 2: (0x4060a0, 1), 3: (0x909090, 0), 4: (0xd00000, 0)}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        properties.fill_color, properties.dither_pattern = colours[properties.source_layer]
        properties.frame_color = properties.fill_color
        properties.width = 2 if properties.source_layer == 4 else 1
        view.set_layer_properties(node, properties)
        node.next()
    view.zoom_fit()
    x0, y0, x1, y1 = layout.die
    view.save_image(path, width, int(width * (y1 - y0) / (x1 - x0)))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check(arguments):
    try:
        settings = read_config(arguments.config)
        masters = read_lef(arguments.lef)
        technology = read_technology(arguments.lef)
        pins = read_pins(arguments.lef)
        listed = read_spares(arguments.spares)
        used_by_level = read_used(arguments.used, (LANE_MASTER, TOP_DESIGN))
    except OSError as error:
        raise CheckError(f"cannot read {error.filename}: {error.strerror}")
    except ValueError as error:
        raise CheckError(str(error))
    unset = [name for name in ("SPARE_PREFIX", "SPARE_CLUSTER", "SPARE_TIE_LOW_CELL", "SPARE_TIE_HIGH_CELL")
             if not settings.get(name)]
    if unset:
        raise CheckError(f"the settings give no {', '.join(unset)}")
    if not listed:
        raise CheckError(f"{arguments.spares} lists no cluster")
    layout = Routed(arguments.definition, technology, spare_pattern(settings))
    if layout.design not in used_by_level:
        raise CheckError(f"{layout.path}: design {layout.design} is no level of {arguments.used}")
    used = used_by_level[layout.design]
    unknown = sorted({master for master, location in layout.components.values() if master not in masters})
    if unknown:
        raise CheckError(f"no LEF view of {', '.join(unknown[:5])}")
    roles = spare_roles(settings)
    clusters, spent, problems = read_clusters(layout, listed, roles, masters, used)
    cells = {f"{cluster}_{role}" for cluster, entry in listed.items() for role in entry["cells"]}
    strangers = sorted(used - cells)
    if strangers:
        problems.append(f"{layout.design}/{strangers[0]} is listed as used but is no spare cell of {arguments.spares}"
                        f"{f', and {len(strangers) - 1} more' if len(strangers) > 1 else ''}")
    registers = control_registers(layout, settings)
    leaves, domains = nearest_leaves(layout, masters, pins)
    if arguments.picture:
        draw(arguments.picture, arguments.width, layout, masters, registers, {**clusters, **spent})
    if arguments.list:
        write_list(arguments.list, layout, listed, used, leaves, domains)
    if not clusters:
        raise CheckError(f"{layout.path}: no full spare cluster, {problems[0] if problems else 'none listed'}")

    # Distance to the nearest full cluster. A register that only a spent
    # cluster keeps within the limit has lost its coverage to the change.
    names = sorted(clusters)
    register_names = sorted(registers)
    points = numpy.array([registers[name] for name in register_names])
    distances = farthest_cells(points, clusters, names)
    nearest = distances.min(axis=1)
    choice = distances.argmin(axis=1)
    reach = nearest.copy()
    spent_names = sorted(spent)
    if spent_names:
        spent_distances = farthest_cells(points, spent, spent_names)
        reach = numpy.minimum(nearest, spent_distances.min(axis=1))
    lost = (nearest > arguments.distance) & (reach <= arguments.distance)
    far = reach > arguments.distance
    counted = numpy.flatnonzero(~lost)
    worst = int(counted[nearest[counted].argmax()]) if len(counted) else None
    bare = [name.replace("\\", "") for name in register_names]
    if far.any():
        index = int(numpy.flatnonzero(far)[nearest[far].argmax()])
        problems.append(f"{int(far.sum())} control registers farther than {arguments.distance:.1f} um from a full "
                        f"cluster, worst {bare[index]} at {nearest[index]:.2f} um")

    # Free tracks over each full cluster
    counts = {}
    for cluster, entry in clusters.items():
        x0, y0, x1, y1 = entry["box"]
        window = tuple(round(value * layout.dbu) for value in
                       (x0 - WINDOW_MARGIN, y0 - WINDOW_MARGIN, x1 + WINDOW_MARGIN, y1 + WINDOW_MARGIN))
        counts[cluster] = {layer: layout.free_tracks(layer, axis, window) for layer, axis in TRACK_LAYERS}
    thin = sorted(counts, key=lambda cluster: (sum(counts[cluster][layer] for layer in LIMIT_LAYERS), cluster))
    short = [cluster for cluster in thin if sum(counts[cluster][layer] for layer in LIMIT_LAYERS) < arguments.tracks]
    if short:
        problems.append(f"fewer than {arguments.tracks} free M3 and M4 tracks over {' '.join(short[:4])}"
                        f"{f' and {len(short) - 4} more clusters' if len(short) > 4 else ''}")

    # Clock leaves of the spare flops
    leaf_lines = []
    for domain in domains:
        found = {flop: entry[domain] for flop, entry in leaves.items()}
        farthest = max(found, key=lambda flop: found[flop][1])
        leaf_lines.append(f"{domain + ' leaf':<20}worst {found[farthest][1]:.2f} um, from {farthest} to "
                          f"{found[farthest][0]}, median {statistics.median(distance for net, distance in found.values()):.2f} um "
                          f"over {len(found)} spare flops")

    # Report
    worst_text = (f"{nearest[worst]:.2f} um, limit {arguments.distance:.1f} um, from {bare[worst]} to "
                  f"{names[choice[worst]]}" if worst is not None else "none, every register lost its cover")
    lines = [
        f"spare check of {layout.design}, {arguments.definition}",
        "",
        f"control registers   {len(registers)}",
        f"clusters            {len(clusters)} full{f', {len(spent)} with used cells' if spent else ''} "
        f"of {len(listed)} listed",
        f"worst distance      {worst_text}",
        "distance            along the axes to the farthest cell of the nearest full cluster",
        f"free tracks         M3 and M4 together at least {arguments.tracks}, over the cells and "
        f"{WINDOW_MARGIN:.1f} um round them",
        *leaf_lines,
        "",
        f"{'thinnest clusters':<20}{'M2':>6}{'M3':>6}{'M4':>6}{'M3+M4':>8}",
    ]
    for cluster in thin[:3]:
        free = counts[cluster]
        lines.append(f"{cluster:<20}{free['M2']:>6}{free['M3']:>6}{free['M4']:>6}{free['M3'] + free['M4']:>8}")
    if spent or used:
        lines.append("")
        lines += [f"{layout.design}/{name} listed as used" for name in sorted(used)]
        for index in sorted(numpy.flatnonzero(lost), key=lambda k: (-nearest[k], bare[k])):
            column = int(spent_distances[index].argmin())
            lines.append(f"coverage lost to used spares  {bare[index]}  {nearest[index]:.2f} um to "
                         f"{names[choice[index]]}, {spent_distances[index, column]:.2f} um to spent "
                         f"{spent_names[column]}")
    lines.append("")
    lines += [f"FAIL  {problem}" for problem in problems] or ["every register within reach, every cluster with room"]
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as text:
            text.write("\n".join(lines) + "\n")

    fewest = sum(counts[thin[0]][layer] for layer in LIMIT_LAYERS)
    return finish(arguments.name, not problems,
                  f"{layout.design} {len(registers)} control registers, "
                  f"{len(clusters)} of {len(listed)} clusters full, "
                  f"worst distance {nearest[worst]:.2f} um (limit {arguments.distance:.1f})"
                  f"{f', {int(lost.sum())} registers lost to used spares' if lost.any() else ''}, "
                  f"fewest free M3 and M4 tracks {fewest} (limit {arguments.tracks})"
                  if worst is not None else f"{layout.design} no register covered by a full cluster")


def main():
    parser = argparse.ArgumentParser(description="spare distance and free tracks of a routed level")
    parser.add_argument("--name", default="spare_check")
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology first, then cells, macros and partitions")
    parser.add_argument("--config", nargs="+", required=True, help="later files override earlier ones")
    parser.add_argument("--spares", required=True, help="spare list of the level's placement")
    parser.add_argument("--used", default=SPARE_USED, help="spare cells taken by later changes")
    parser.add_argument("--distance", type=float, required=True, help="um from a control register to a full cluster")
    parser.add_argument("--tracks", type=int, required=True, help="free M3 and M4 tracks over a cluster")
    parser.add_argument("--report")
    parser.add_argument("--list", help="hand-off table of the spare cells")
    parser.add_argument("--picture", help="PNG of the spare places")
    parser.add_argument("--width", type=int, default=760)
    arguments = parser.parse_args()
    return run(arguments.name, lambda: check(arguments))


if __name__ == "__main__":
    sys.exit(main())
