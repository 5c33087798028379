#!/usr/bin/env python3
# ============================================================================
# check_views.py  hand-off abstract and timing models against the layout
# ============================================================================

import argparse
import re
import sys
from bisect import bisect_right

# A model value may differ from the routed timing of its port by at most this
# much, in ps. The model is a table of the same timing graph, sampled at a few
# transitions and loads, and a value between samples is read by linear
# interpolation, which overestimates a convex delay by up to about 1.5 ps over
# these tables' intervals (0 to 40 ps, 2.9 to 11.5 fF). An output that a
# partition drives straight to a top pin passes two such tables, the
# partition's and the top's, so 3 ps covers both. It still fails each fault
# that the views must not carry: the clock port's driving cell counted into
# every arc (25 ps at the slow corner), the slow clock-to-output in a fast
# view (about 100 ps here), an output without its own wire (up to 7 ps in the
# partition and 18 ps at the top at the slow corner) or a view of another
# layout, and it is well under the 8 ps hold uncertainty of the next level.
TOLERANCE = 3.0

# The model writer gives each output pin the capacitance of its own routed
# net, and indexes that output's clock-to-output by the total load of the
# net, that wire included. A timer of the next level adds the pin's
# capacitance to the load of the net outside, as it does for any driver, so
# the model is read here at the routed session's load plus that capacitance.
# The model also carries clock-to-output without the on-chip variation
# derates, which the next level applies to it as to any cell arc, and its
# setup and hold with them, since a check is not derated there. Delay arcs are
# therefore read with the mode's cell derates before the comparison.
DERATE = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s*$", re.M)

# Timing types of the model by kind of routed value
KINDS = {
    "setup": ("setup_rising", False, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "hold":  ("hold_rising", False, {"rise": "rise_constraint", "fall": "fall_constraint"}),
    "late":  ("rising_edge", False, {"rise": "cell_rise", "fall": "cell_fall"}),
    "early": ("rising_edge", True, {"rise": "cell_rise", "fall": "cell_fall"}),
}
SHOWN = 12

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--supply-layers", nargs="+", required=True)
parser.add_argument("--top-signal-layer", required=True)
parser.add_argument("--liberty", nargs="+", required=True, metavar="VIEW=FILE")
parser.add_argument("--ports", nargs="+", required=True, metavar="VIEW=FILE")
parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
arguments = parser.parse_args()


class CheckError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def by_key(pairs, what, key):
    files = {}
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not name or not path:
            raise CheckError(f"{what} {pair} is not {key}=FILE")
        files[name] = path
    return files


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"{layer} is not a metal layer")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
ORIENT = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


class Layout:
    def __init__(self, path):
        text = read(path)
        self.path = path
        design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not design or not units or not die:
            raise CheckError(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
        self.design = design.group(1)
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())

        self.pins = {}
        for statement in self.section(text, "PINS"):
            self.read_pin(statement)

        self.supplies = {}
        self.wired = set()
        for statement in self.section(text, "SPECIALNETS"):
            self.read_special(statement)
        for statement in self.section(text, "NETS"):
            self.wired.update(re.findall(r"(?:\+\s+ROUTED|\bNEW)\s+(\S+)", statement))

    def section(self, text, name):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\s*$", text, re.M | re.S)
        if not match:
            raise CheckError(f"{self.path}: no {name} section")
        statements = [part for part in match.group(2).split(";") if part.strip()]
        if len(statements) != int(match.group(1)):
            raise CheckError(f"{self.path}: {len(statements)} {name} read, {match.group(1)} declared")
        return statements

    def read_pin(self, statement):
        words = statement.split()
        if len(words) < 5 or words[0] != "-" or words[2:4] != ["+", "NET"]:
            raise CheckError(f"{self.path}: unparsed pin: {' '.join(words[:8])}")
        name = words[1]
        fields = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
        shapes = []
        place = None
        index = 5
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{self.path}: unparsed pin {name} at '{words[index]}'")
            key = words[index + 1]
            if key in ("DIRECTION", "USE"):
                fields[key] = words[index + 2]
                index += 3
            elif key == "SPECIAL" or key == "PORT":
                index += 2
            elif key == "LAYER" and words[index + 3] == "(" and words[index + 7] == "(":
                shapes.append((words[index + 2], *(int(value) for value in (
                    words[index + 4], words[index + 5], words[index + 8], words[index + 9]))))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER") and words[index + 2] == "(":
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            else:
                raise CheckError(f"{self.path}: unparsed pin {name} at '+ {key}'")
        if place is None or not shapes or place[2] not in ORIENT:
            raise CheckError(f"{self.path}: pin {name} has no placement or shape")
        x, y, orient = place
        a, b, c, d = ORIENT[orient]
        rects = set()
        for layer, x0, y0, x1, y1 in shapes:
            corners = [(x + a * px + b * py, y + c * px + d * py) for px, py in ((x0, y0), (x1, y1))]
            xs, ys = sorted(p[0] for p in corners), sorted(p[1] for p in corners)
            rects.add((layer, xs[0], ys[0], xs[1], ys[1]))
        self.pins[name] = {"direction": fields["DIRECTION"], "use": fields["USE"], "rects": rects}

    def read_special(self, statement):
        head = re.match(r"\s*-\s+(\S+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        if not head or not use:
            raise CheckError(f"{self.path}: unparsed special net: {statement.strip()[:80]}")
        rects = set()
        for layer, width, points in re.findall(
                r"(?:\+\s+ROUTED|\bNEW)\s+(\S+)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)",
                statement):
            self.wired.add(layer)
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            if layer not in arguments.supply_layers or int(width) == 0:
                continue
            if len(coordinates) != 2:
                raise CheckError(f"{self.path}: special wire of {head.group(1)} on {layer} "
                                 f"has {len(coordinates)} points")
            (ax, ay), (bx, by) = coordinates
            bx, by = (ax if bx == "*" else bx), (ay if by == "*" else by)
            ax, ay, bx, by = int(ax), int(ay), int(bx), int(by)
            half = int(width) // 2
            if ax == bx:
                rects.add((layer, ax - half, min(ay, by), ax + half, max(ay, by)))
            elif ay == by:
                rects.add((layer, min(ax, bx), ay - half, max(ax, bx), ay + half))
            else:
                raise CheckError(f"{self.path}: special wire of {head.group(1)} on {layer} is not straight")
        if use.group(1) in ("POWER", "GROUND"):
            self.supplies[head.group(1)] = {"use": use.group(1), "rects": rects}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Abstract:
    def __init__(self, path, dbu):
        self.path = path
        self.macro = None
        self.size = None
        self.pins = {}
        self.obstructions = set()
        self.ended = False
        self.dbu = dbu
        stack = []
        pin = None
        layer = None
        for number, line in enumerate(read(path).splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = stack[-1] if stack else "file"
            if not self.statement(where, words, stack):
                if where == "macro" and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    self.pins[pin] = {"direction": None, "use": "SIGNAL", "rects": set()}
                    stack.append("pin")
                elif where == "pin" and len(words) == 3 and words[0] in ("DIRECTION", "USE", "SHAPE") \
                        and words[2] == ";":
                    self.pins[pin][words[0].lower()] = words[1]
                elif where == "pin" and words == ["PORT"]:
                    stack.append("port")
                    layer = None
                elif where in ("port", "obs") and len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
                    layer = words[1]
                elif where in ("port", "obs") and len(words) == 6 and words[0] == "RECT" and words[5] == ";" \
                        and layer is not None:
                    rect = (layer, *(self.unit(value, number) for value in words[1:5]))
                    if where == "port":
                        self.pins[pin]["rects"].add(rect)
                    else:
                        self.obstructions.add(rect)
                elif where in ("port", "obs") and words == ["END"]:
                    stack.pop()
                elif where == "pin" and words == ["END", pin]:
                    stack.pop()
                else:
                    raise CheckError(f"{path}: unparsed line {number}: {line.strip()}")
        if stack or not self.ended or self.macro is None or self.size is None:
            raise CheckError(f"{path}: incomplete abstract (no END LIBRARY, MACRO or SIZE)")

    def unit(self, value, number):
        try:
            return round(float(value) * self.dbu)
        except ValueError:
            raise CheckError(f"{self.path}: line {number}: '{value}' is not a number")

    def statement(self, where, words, stack):
        simple = words[-1] == ";"
        if where == "file":
            if simple and words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                return True
            if words == ["UNITS"]:
                stack.append("units")
                return True
            if words[0] == "MACRO" and len(words) == 2 and self.macro is None:
                self.macro = words[1]
                stack.append("macro")
                return True
            if words == ["END", "LIBRARY"]:
                self.ended = True
                return True
        elif where == "units":
            if simple and words[:2] == ["DATABASE", "MICRONS"]:
                if round(float(words[2])) != self.dbu:
                    raise CheckError(f"{self.path}: {words[2]} database units a micron, the DEF has {self.dbu}")
                return True
            if words == ["END", "UNITS"]:
                stack.pop()
                return True
        elif where == "macro":
            if simple and words[0] in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                return True
            if simple and words[0] == "ORIGIN":
                if [float(value) for value in words[1:3]] != [0.0, 0.0]:
                    raise CheckError(f"{self.path}: origin {words[1]} {words[2]}, not 0 0")
                return True
            if simple and words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                self.size = (self.unit(words[1], 0), self.unit(words[3], 0))
                return True
            if words == ["OBS"]:
                stack.append("obs")
                return True
            if words == ["END", self.macro]:
                stack.pop()
                return True
        return False


def check_abstract(layout, abstract, failures):
    if abstract.macro != layout.design:
        failures.append(f"LEF macro {abstract.macro}, the DEF is of {layout.design}")
    x0, y0, x1, y1 = layout.die
    if (x0, y0) != (0, 0) or abstract.size != (x1, y1):
        failures.append(f"LEF size {abstract.size} against the die {layout.die}")

    top = layer_number(arguments.top_signal_layer)
    signals = {name: pin for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    lef_signals = {name: pin for name, pin in abstract.pins.items() if pin["use"] == "SIGNAL"}
    for name in sorted(set(signals) - set(lef_signals)):
        failures.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_signals) - set(signals)):
        failures.append(f"LEF pin {name} is not a signal pin of the DEF")
    for name in sorted(set(signals) & set(lef_signals)):
        expected, found = signals[name], lef_signals[name]
        if expected["direction"] != found["direction"]:
            failures.append(f"pin {name} is {found['direction']} in the LEF, {expected['direction']} in the DEF")
        if expected["rects"] != found["rects"]:
            failures.append(f"pin {name} shapes differ: LEF {describe(found['rects'], layout.dbu)}, "
                            f"DEF {describe(expected['rects'], layout.dbu)}")
        for rect in found["rects"]:
            if layer_number(rect[0]) > top:
                failures.append(f"pin {name} is on {rect[0]}, above {arguments.top_signal_layer}")

    lef_supplies = {name: pin for name, pin in abstract.pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(layout.supplies) | set(lef_supplies)):
        expected, found = layout.supplies.get(name), lef_supplies.get(name)
        if expected is None or found is None:
            failures.append(f"supply {name} is in the {'LEF' if expected is None else 'DEF'} alone")
            continue
        if expected["use"] != found["use"]:
            failures.append(f"supply {name} is {found['use']} in the LEF, {expected['use']} in the DEF")
        layers = sorted({rect[0] for rect in found["rects"]})
        if layers != sorted(arguments.supply_layers):
            failures.append(f"supply pin {name} is on {' '.join(layers)}, not on {' '.join(arguments.supply_layers)}")
        if expected["rects"] != found["rects"]:
            missing, extra = expected["rects"] - found["rects"], found["rects"] - expected["rects"]
            failures.append(f"supply pin {name}: {len(missing)} DEF wires not in the LEF, "
                            f"{len(extra)} LEF shapes not in the DEF")

    blocked = {rect[0] for rect in abstract.obstructions}
    routed = {layer for layer in layout.wired if re.fullmatch(r"M\d+", layer)} - set(arguments.supply_layers)
    for layer in sorted(routed - blocked, key=layer_number):
        failures.append(f"layer {layer} carries wiring in the DEF and has no obstruction in the LEF")
    return len(signals), sorted((layer for layer in blocked if re.fullmatch(r"M\d+", layer)), key=layer_number)


def describe(rects, dbu):
    return " ".join(f"{layer} ({x0 / dbu:g} {y0 / dbu:g}) ({x1 / dbu:g} {y1 / dbu:g})"
                    for layer, x0, y0, x1, y1 in sorted(rects))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
TOKEN = re.compile(r'\s*(?:(?P<string>"[^"]*")|(?P<punct>[(){}:;,])|(?P<word>[^\s(){}:;,"]+))')


def tokens(path, text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    if "/*" in text:
        raise CheckError(f"{path}: comment not closed")
    text = text.replace("\\\n", " \n")
    position, line = 0, 1
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"{path}: unparsed line {line}: {text[position:].splitlines()[0]}")
            return found
        line += text.count("\n", position, match.start(match.lastgroup))
        kind = match.lastgroup
        value = match.group(kind)
        found.append((kind, value.strip('"') if kind == "string" else value, line))
        line += value.count("\n")
        position = match.end()


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    items = tokens(path, read(path))
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(items) or items[index][1] != value or items[index][0] == "string":
            line = items[index][2] if index < len(items) else "end"
            raise CheckError(f"{path}: unparsed line {line}: '{value}' expected")
        index += 1

    def body(group):
        nonlocal index
        while index < len(items) and items[index][1] != "}":
            kind, word, line = items[index]
            if kind != "word":
                raise CheckError(f"{path}: unparsed line {line}: '{word}'")
            index += 1
            if index < len(items) and items[index][1] == ":" and items[index][0] == "punct":
                index += 1
                values = []
                while index < len(items) and items[index][1] != ";":
                    values.append(items[index][1])
                    index += 1
                expect(";")
                group.attributes[word] = " ".join(values)
            elif index < len(items) and items[index][1] == "(":
                index += 1
                values = []
                while index < len(items) and items[index][1] != ")":
                    if items[index][1] != "," or items[index][0] == "string":
                        values.append(items[index][1])
                    index += 1
                expect(")")
                if index < len(items) and items[index][1] == "{":
                    index += 1
                    child = Group(word, values[0] if values else "")
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.attributes[word] = values
            else:
                raise CheckError(f"{path}: unparsed line {line}: '{word}'")

    top = Group("file", "")
    body(top)
    if index != len(items) or len(top.groups) != 1 or top.groups[0].kind != "library":
        raise CheckError(f"{path}: not one library group")
    return top.groups[0]


def numbers(text, path):
    try:
        return [float(value) for value in text.replace('"', "").split(",") if value.strip()]
    except ValueError:
        raise CheckError(f"{path}: table of non-numbers: {text[:60]}")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


class Model:
    def __init__(self, path, design):
        self.path = path
        library = parse_liberty(path)
        self.templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.templates[group.name] = group
        cells = [group for group in library.groups if group.kind == "cell"]
        if len(cells) != 1 or cells[0].name != design:
            raise CheckError(f"{path}: cells {[cell.name for cell in cells]}, expected one of {design}")
        self.pins = {}
        self.capacitance = {}
        self.supplies = set()
        self.arcs = {}
        pins = []
        for group in cells[0].groups:
            if group.kind == "pg_pin":
                self.supplies.add(group.name)
            elif group.kind == "bus":
                pins += [member for member in group.groups if member.kind == "pin"]
            elif group.kind == "pin":
                pins.append(group)
            else:
                raise CheckError(f"{path}: {group.kind} group in the cell")
        for pin in pins:
            self.pins[pin.name] = pin.attributes.get("direction")
            self.capacitance[pin.name] = {}
            for edge in ("rise", "fall"):
                value = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance", "0"))
                try:
                    self.capacitance[pin.name][edge] = float(value)
                except (TypeError, ValueError):
                    raise CheckError(f"{path}: {edge} capacitance of pin {pin.name} is not a number: {value}")
            for timing in pin.groups:
                if timing.kind != "timing":
                    continue
                related = timing.attributes.get("related_pin")
                kind = timing.attributes.get("timing_type")
                if kind is None or (related is None and kind in ("setup_rising", "hold_rising", "rising_edge")):
                    raise CheckError(f"{path}: timing of pin {pin.name} without related_pin or timing_type")
                key = (pin.name, related, kind, "sdf_cond" in timing.attributes)
                if key in self.arcs:
                    raise CheckError(f"{path}: two {kind} arcs of pin {pin.name} from {related}")
                self.arcs[key] = {table.kind: table for table in timing.groups}

    def value(self, table, slew, load):
        template = self.templates.get(table.name)
        if template is None and table.name != "scalar":
            raise CheckError(f"{self.path}: table template {table.name} is not defined")
        axes, points = [], []
        for position in (1, 2):
            variable = template.attributes.get(f"variable_{position}") if template else None
            if variable is None:
                break
            index = table.attributes.get(f"index_{position}") or template.attributes.get(f"index_{position}")
            if not index:
                raise CheckError(f"{self.path}: no index_{position} for table {table.name}")
            axes.append(numbers(index[0], self.path))
            points.append(load if "capacitance" in variable else slew)
        rows = [numbers(row, self.path) for row in table.attributes.get("values", [])]
        if not axes:
            return rows[0][0]
        if len(axes) == 1:
            return interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], points[0])
        if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
            raise CheckError(f"{self.path}: table of {len(rows)} rows against {len(axes[0])}x{len(axes[1])} indices")
        return interpolate(axes[0], [interpolate(axes[1], row, points[1]) for row in rows], points[0])


# ----------------------------------------------------------------------------
# Routed port timing
# ----------------------------------------------------------------------------
def read_ports(path, design, view):
    settings, ports, arcs, ended = {}, {}, {}, False
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("design", "mode", "corner", "slew", "load"):
            settings[words[0]] = words[1]
        elif len(words) == 3 and words[0] == "port" and words[2] in ("input", "output"):
            ports[words[1]] = words[2]
        elif len(words) == 7 and words[0] == "arc" and words[3] in KINDS and words[4] in ("rise", "fall"):
            key = (words[1], words[2], words[3], words[4])
            value = float(words[5])
            if key in arcs:
                kept = arcs[key][0]
                if (value >= kept) if words[3] == "early" else (value <= kept):
                    continue
            arcs[key] = (value, words[6])
        elif words == ["end"]:
            ended = True
        else:
            raise CheckError(f"{path}: unparsed line {number}: {line}")
    if not ended or settings.get("design") != design \
            or f"{settings.get('mode')}_{settings.get('corner')}" != view:
        raise CheckError(f"{path}: not a finished report of {design} in {view}")
    if not ports or not arcs:
        raise CheckError(f"{path}: no ports or no arcs")
    return float(settings["slew"]), float(settings["load"]), ports, arcs


def read_derates(path):
    derates = {}
    for side, factor in DERATE.findall(read(path)):
        if side in derates and derates[side] != float(factor):
            raise CheckError(f"{path}: two {side} cell derates")
        derates[side] = float(factor)
    if sorted(derates) != ["early", "late"]:
        raise CheckError(f"{path}: no early and late cell derate for the whole design")
    return derates


def check_model(view, model, report, layout, derates, failures):
    slew, load, ports, routed = report
    signals = {name for name, pin in layout.pins.items() if pin["use"] == "SIGNAL"}
    if not model.supplies <= set(layout.supplies):
        failures.append(f"{view}: Liberty supplies {sorted(model.supplies)}, layout {sorted(layout.supplies)}")
    if set(ports) != signals:
        failures.append(f"{view}: routed session ports differ from the DEF's signal pins")
    for name in sorted(signals - set(model.pins)):
        failures.append(f"{view}: pin {name} is missing from the Liberty")
    for name in sorted(set(model.pins) - signals):
        failures.append(f"{view}: Liberty pin {name} is not a signal pin of the DEF")
    for name in sorted(signals & set(model.pins)):
        if name in ports and model.pins[name] != ports[name]:
            failures.append(f"{view}: pin {name} is {model.pins[name]} in the Liberty, {ports[name]} in the layout")

    expected = set()
    worst = (0.0, "")
    wire = (0.0, "")
    for (port, clock, kind, edge), (value, through) in sorted(routed.items()):
        timing_type, early, tables = KINDS[kind]
        arc = model.arcs.get((port, clock, timing_type, early))
        expected.add((port, clock, timing_type, early))
        label = f"{view} {kind} {edge} {port} from {clock}"
        if arc is None:
            failures.append(f"{label}: routed {value:.2f} ps through {through}, no arc in the Liberty")
            continue
        if tables[edge] not in arc:
            failures.append(f"{label}: the Liberty arc has no {tables[edge]} table")
            continue
        table = arc[tables[edge]]
        factor = derates.get(kind, 1.0)
        if kind in ("late", "early"):
            own = model.capacitance[port][edge]
            modelled = model.value(table, slew, load + own) * factor
            added = modelled - model.value(table, slew, load) * factor
            if kind == "late" and added > wire[0]:
                wire = (added, f"{port} {edge}, {own:.2f} fF")
        else:
            modelled = model.value(table, slew, load) * factor
        difference = modelled - value
        if abs(difference) > abs(worst[0]):
            worst = (difference, label)
        if abs(difference) > TOLERANCE:
            failures.append(f"{label}: Liberty {modelled:.2f} ps, routed {value:.2f} ps through {through}, "
                            f"off by {difference:+.2f} ps")
    checked = {key for key in model.arcs if key[2] in ("setup_rising", "hold_rising", "rising_edge")}
    for port, clock, timing_type, early in sorted(checked - expected):
        failures.append(f"{view}: Liberty {timing_type}{' early' if early else ''} arc of {port} "
                        f"from {clock} has no routed path")
    return len(routed), worst, wire, slew, load


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check():
    liberty = by_key(arguments.liberty, "Liberty", "VIEW")
    ports = by_key(arguments.ports, "port report", "VIEW")
    constraints = by_key(arguments.sdc, "constraints", "MODE")
    if sorted(liberty) != sorted(ports):
        raise CheckError(f"Liberty views {sorted(liberty)} and routed views {sorted(ports)} differ")
    derates = {}
    for view in liberty:
        mode = view.partition("_")[0]
        if mode not in constraints:
            raise CheckError(f"no constraints of mode {mode} for view {view}")
        derates[view] = read_derates(constraints[mode])
    layout = Layout(arguments.definition)
    abstract = Abstract(arguments.lef, layout.dbu)

    failures = []
    signals, blocked = check_abstract(layout, abstract, failures)
    lines = [f"{layout.design} LEF: {signals} signal pins and supplies "
             f"{' '.join(sorted(layout.supplies))} on {' '.join(arguments.supply_layers)} as in the DEF, "
             f"obstructions on {' '.join(blocked)}"]
    for view in liberty:
        model = Model(liberty[view], layout.design)
        count, worst, wire, slew, load = check_model(
            view, model, read_ports(ports[view], layout.design, view), layout, derates[view], failures)
        lines.append(f"{layout.design} Liberty {view}: {count} port values at {slew:g} ps and {load:g} fF, "
                     f"worst {worst[0]:+.2f} ps ({worst[1] or 'none'})")
        lines.append(f"{layout.design} Liberty {view}: the output pins' own wires add up to {wire[0]:.2f} ps "
                     f"to clock-to-output ({wire[1] or 'none'})")
    for line in lines:
        print(line)
    for failure in failures[:SHOWN]:
        print(f"  {failure}")
    if len(failures) > SHOWN:
        print(f"  and {len(failures) - SHOWN} more")
    verdict = "FAIL" if failures else "PASS"
    summary = (f"{len(failures)} faults, first: {failures[0]}" if failures else
               f"{layout.design} LEF pins on the DEF and Liberty within {TOLERANCE:g} ps of routed timing "
               f"in {' '.join(liberty)}")
    print(f"{arguments.name:<26} {verdict}  {summary}")
    return 1 if failures else 0


try:
    sys.exit(check())
except CheckError as error:
    print(f"{arguments.name:<26} FAIL  cannot run: {error}")
    sys.exit(1)
