#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  placed levels against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Plan targets
# ----------------------------------------------------------------------------
# Utilization is planned at 62% in the partition and 56% flat at the top. A
# placement passes inside these windows, which leave room below the plan for
# the placed netlist and above it for repair.
LANE_UTILIZATION_PLAN   = 62.0
LANE_UTILIZATION_WINDOW = (50.0, 66.0)
TOP_UTILIZATION_PLAN    = 56.0
TOP_UTILIZATION_WINDOW  = (44.0, 60.0)

LANE_ASPECT        = 68.04 / 52.704
LANE_ASPECT_SPREAD = 0.10
TOP_ASPECT         = 2.0
TOP_ASPECT_SPREAD  = 0.01

LANE_MAX_LAYER    = "M6"
TOP_MAX_LAYER     = "M7"
TOP_POWER_LAYERS  = {"M8", "M9"}
MACRO_KEEP_OUT    = 0.5
CHANNEL_LIMIT     = 10.0
CLOCK_PIN_SPREAD  = 1.0

LANE_SOUTH_PORTS = ["phy_rx_data*", "phy_rx_valid", "rx_clk", "rx_rst_n", "phy_tx_data*", "phy_tx_valid"]
TOP_SOUTH_PORTS  = ["phy_rx*", "phy_tx*", "rx_clk*", "rx_rst*"]
TOP_NORTH_PORTS  = ["fab_*", "clk_core"]
TOP_WEST_PORTS   = ["ring_*", "sync_*", "scan_*", "test_mode", "rst_core_n"]

SYNC_FIRST_STAGE = ["*_sync.meta*"]

SPARE_SETTINGS = ["SPARE_PREFIX", "SPARE_PLACES", "SPARE_PITCH", "SPARE_EXTENT", "SPARE_REACH", "SPARE_CLUSTER",
                  "SPARE_TIE_HIGH", "SPARE_TIE_LOW_CELL", "SPARE_TIE_HIGH_CELL"]
SPARE_SPREAD          = 2.0
SPARE_ANCHOR_ACCURACY = 0.01
SPARE_USED            = "flow/spares_used.txt"

LANES           = 4
CHAINS_PER_LANE = 4
PAYLOAD_MASTER  = "fakeram_256x64"
STAMP_MASTER    = "fakeram7_256x32"
LANE_MASTER     = "snap_lane"
TOP_DESIGN      = "snap_top"


class Findings:
    def __init__(self):
        self.failures = []

    def passed(self, text):
        print(f"pass  {text}")

    def failed(self, text):
        print(f"FAIL  {text}")
        self.failures.append(text)

    def note(self, text):
        print(f"note  {text}")

    def expect(self, condition, good, bad):
        if condition:
            self.passed(good)
        else:
            self.failed(bad)


def matches(name, patterns):
    bare = name.replace("\\", "")
    return any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


# ----------------------------------------------------------------------------
# Layout settings
# ----------------------------------------------------------------------------
def read_config(paths):
    settings = {}
    assignment = re.compile(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$")
    for path in paths:
        with open(path) as text:
            lines = text.read().replace("\\\n", " ").splitlines()
        for line in lines:
            line = line.split("#", 1)[0]
            match = assignment.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def scan_chain_specs(settings):
    chains = {}
    for spec in settings.get("SCAN_CHAINS", "").split():
        index, clock = spec.split(":")
        chains[int(index)] = clock
    return chains


# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.directions = {}
        self.supplies = set()
        self.pin_x = {}


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        pin_use = ""
        with open(path) as text:
            for raw in text:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    pin_use = ""
                elif words[0] == "DIRECTION" and pin:
                    master.directions[pin] = words[1]
                elif words[0] == "USE" and pin:
                    pin_use = words[1]
                    if pin_use in ("POWER", "GROUND"):
                        master.supplies.add(pin)
                elif words[0] == "RECT" and pin and pin_use not in ("POWER", "GROUND"):
                    x = (float(words[1]) + float(words[3])) / 2.0
                    master.pin_x.setdefault(pin, []).append(x)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        with open(path) as text:
            content = text.read()
        self.path = path
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content)
        self.die = tuple(float(value) / self.dbu for value in die.groups())
        self.design = re.search(r"^DESIGN\s+(\S+)", content, re.M).group(1)

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", content, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((float(x) / self.dbu, float(y) / self.dbu, int(count_x) * float(step_x) / self.dbu))

        self.components = {}
        self.status = {}
        for statement in self.section(content, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[words[1]] = (words[2], location)
            self.status[words[1]] = place.group(1) if place else "UNPLACED"

        self.pins = {}
        for statement in self.section(content, "PINS"):
            name = statement.split()[1]
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            layers = set(re.findall(r"\+\s*LAYER\s+(\S+)", statement))
            location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None
            self.pins[name] = {"use": use.group(1) if use else "SIGNAL", "location": location, "layers": layers}

        self.special_layers = set()
        for statement in self.section(content, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))

        self.nets = {}
        self.net_of = {}
        for statement in self.section(content, "NETS"):
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = connections
            for connection in connections:
                self.net_of[connection] = name

    @staticmethod
    def section(content, keyword):
        match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}", content, re.M | re.S)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def core(self):
        if not self.rows:
            return None
        height = 0.270
        lx = min(row[0] for row in self.rows)
        ly = min(row[1] for row in self.rows)
        ux = max(row[0] + row[2] for row in self.rows)
        uy = max(row[1] for row in self.rows) + height
        return (lx, ly, ux, uy)

    def box(self, name, masters):
        master_name, location = self.components[name]
        master = masters[master_name]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            return (x, y, x + master.height, y + master.width)
        return (x, y, x + master.width, y + master.height)

    def pin_edge(self, name, tolerance=0.2):
        location = self.pins[name]["location"]
        if location is None:
            return "unplaced"
        x, y = location
        lx, ly, ux, uy = self.die
        if abs(y - ly) <= tolerance:
            return "south"
        if abs(y - uy) <= tolerance:
            return "north"
        if abs(x - lx) <= tolerance:
            return "west"
        if abs(x - ux) <= tolerance:
            return "east"
        return "inside"


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def master(self, instance):
        return self.masters.get(self.layout.components[instance][0])

    def signal_pins(self, instance, direction):
        master = self.master(instance)
        if master is None:
            return []
        return [pin for pin, way in master.directions.items()
                if way == direction and pin not in master.supplies]

    def driver(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                continue
            master = self.master(instance)
            if master and master.directions.get(pin) == "OUTPUT":
                return (instance, pin)
        return None

    def ports(self, net):
        return [pin for instance, pin in self.layout.nets.get(net, []) if instance == "PIN"]

    def clock_port(self, instance, pin="CLK"):
        # Back through buffers, inverters and clock gates to a port
        for _ in range(64):
            net = self.layout.net_of.get((instance, pin))
            if net is None:
                return None
            for port in self.ports(net):
                return port
            driver = self.driver(net)
            if driver is None:
                return None
            instance = driver[0]
            inputs = self.signal_pins(instance, "INPUT")
            if "CLK" in inputs:
                pin = "CLK"
            elif len(inputs) == 1:
                pin = inputs[0]
            else:
                return None
        return None

    def pass_through(self, instance):
        inputs = self.signal_pins(instance, "INPUT")
        outputs = self.signal_pins(instance, "OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1:
            return outputs[0]
        return None

    def sinks(self, net, scan_flop):
        # Ports, scan inputs and block pins that a net reaches through buffers
        found = []
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.layout.nets.get(net, []):
                if instance == "PIN":
                    found.append(("port", pin, pin))
                    continue
                master = self.master(instance)
                if master is None or master.directions.get(pin) != "INPUT":
                    continue
                if master.kind.startswith("BLOCK"):
                    found.append(("block", instance, pin))
                elif fnmatch.fnmatchcase(master.name, scan_flop) and pin == "SI":
                    found.append(("flop", instance, "QN"))
                else:
                    output = self.pass_through(instance)
                    if output:
                        queue.append(self.layout.net_of.get((instance, output)))
        return found

    def trace_chain(self, start_net, end_port, scan_flop, limit):
        # Scan input to scan output of each flop, through buffers
        flops = []
        net = start_net
        while net is not None and len(flops) <= limit:
            found = self.sinks(net, scan_flop)
            if ("port", end_port, end_port) in found:
                return flops, "port", None
            steps = [sink for sink in found if sink[0] == "flop"]
            blocks = [sink for sink in found if sink[0] == "block"]
            if len(steps) > 1:
                return flops, "fork", net
            if steps:
                flops.append(steps[0][1])
                net = self.layout.net_of.get((steps[0][1], "QN"))
                continue
            if blocks:
                return flops, "block", blocks[0][1:]
            return flops, "open", net
        return flops, "open", net

    def reach_port_from(self, instance, pin, end_port):
        net = self.layout.net_of.get((instance, pin))
        flops, end, detail = self.trace_chain(net, end_port, "-", 0) if net else ([], "open", None)
        return end == "port"


# ----------------------------------------------------------------------------
# Checks of either level
# ----------------------------------------------------------------------------
def check_layers(findings, level, layout, settings, max_layer, power_layers=frozenset()):
    configured = settings.get("MAX_ROUTING_LAYER", "")
    findings.expect(configured == max_layer,
                    f"{level} routing layers: MAX_ROUTING_LAYER is {configured}",
                    f"{level} routing layers: MAX_ROUTING_LAYER is {configured or 'unset'}, the plan routes the {level} up to {max_layer}")
    limit = layer_number(max_layer)
    high_pins = sorted(name for name, pin in layout.pins.items()
                       if pin["use"] not in ("POWER", "GROUND")
                       and any(layer_number(layer) > limit for layer in pin["layers"]))
    findings.expect(not high_pins,
                    f"{level} signal pins on {max_layer} or below",
                    f"{level} signal pins above {max_layer}: {', '.join(high_pins[:5])}")
    allowed = {f"M{n}" for n in range(1, limit + 1)} | set(power_layers)
    stray = sorted(layout.special_layers - allowed, key=layer_number)
    findings.expect(not stray,
                    f"{level} power grid on {', '.join(sorted(layout.special_layers, key=layer_number))}",
                    f"{level} power grid uses {', '.join(stray)}, beyond {max_layer}{' and ' + ', '.join(sorted(power_layers)) if power_layers else ''}")


def check_pin_sides(findings, level, layout, rules):
    wrong = []
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = next((edge for patterns, edge in rules if matches(name, patterns)), None)
        edge = layout.pin_edge(name)
        if want == "listed":
            wrong.append(f"{name} is on the {edge} edge and has no edge in the plan")
        elif want is not None and edge != want:
            wrong.append(f"{name} is on the {edge} edge, the plan puts it on the {want} edge")
    counts = defaultdict(int)
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            counts[layout.pin_edge(name)] += 1
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in sorted(counts))
    if wrong:
        for text in wrong[:10]:
            findings.failed(f"{level} pin {text}")
        if len(wrong) > 10:
            findings.failed(f"{level} pins: {len(wrong) - 10} more on the wrong edge")
    else:
        findings.passed(f"{level} pin sides: {summary}")


def check_chains(findings, level, layout, netlist, settings, expected_chains, used):
    scan_flop = settings.get("SCAN_FLOP", "SDFH*")
    scan_in = settings.get("SCAN_IN_PORT", "scan_in")
    scan_out = settings.get("SCAN_OUT_PORT", "scan_out")
    chains = scan_chain_specs(settings)

    findings.expect(sorted(chains) == sorted(expected_chains) and all(chains[i] == expected_chains[i] for i in chains),
                    f"{level} scan chains set as planned: {' '.join(f'{i}:{c}' for i, c in sorted(chains.items()))}",
                    f"{level} scan chains set as {' '.join(f'{i}:{c}' for i, c in sorted(chains.items())) or 'nothing'}, the plan has {' '.join(f'{i}:{c}' for i, c in sorted(expected_chains.items()))}")

    # Spare flops have their clock tied low and join no chain. One listed as
    # used may join a chain, and is then held to that chain's clock.
    spare = spare_pattern(settings)
    domain_flops = defaultdict(list)
    for name, (master, location) in layout.components.items():
        if fnmatch.fnmatchcase(master, scan_flop) and not spare.match(name):
            domain_flops[netlist.clock_port(name)].append(name)
    total = sum(len(flops) for flops in domain_flops.values())
    chains_of = defaultdict(list)
    for index, clock in chains.items():
        chains_of[clock].append(index)
    for clock in domain_flops:
        if clock not in chains_of:
            findings.failed(f"{level} scan: {len(domain_flops[clock])} scan flops on {clock} belong to no chain")

    chained = defaultdict(int)
    lengths = {}
    for index, clock in sorted(chains.items()):
        start = layout.net_of.get(("PIN", f"{scan_in}[{index}]"))
        flops, end, detail = netlist.trace_chain(start, f"{scan_out}[{index}]", scan_flop, total + len(used))
        lengths[index] = len(flops)
        for flop in flops:
            chained[flop] += 1
        if end != "port":
            findings.failed(f"{level} scan chain {index} is broken after {len(flops)} flops ({end} at {detail})")
            continue
        foreign = [flop for flop in flops if netlist.clock_port(flop) != clock]
        share = len(domain_flops.get(clock, [])) / max(1, len(chains_of[clock]))
        last = flops[-1] if flops else "nothing"
        problems = []
        if foreign:
            problems.append(f"{len(foreign)} flops off {clock}, first {foreign[0]}")
        own = sum(flop not in used for flop in flops)
        if abs(own - share) > 1:
            problems.append(f"{own} flops against an even share of {share:.0f}")
        if matches(last, SYNC_FIRST_STAGE):
            problems.append(f"ends on the synchronizer first stage {last}")
        if problems:
            findings.failed(f"{level} scan chain {index}: {'; '.join(problems)}")
        else:
            findings.passed(f"{level} scan chain {index}: {len(flops)} flops on {clock}, last {last.replace(chr(92), '')}")

    twice = [flop for flop, count in chained.items() if count > 1]
    taken = sum(count for flop, count in chained.items() if flop in used)
    findings.expect(sum(chained.values()) - taken == total and not twice,
                    f"{level} scan: all {total} scan flops chained once",
                    f"{level} scan: {len(chained)} of {total} scan flops chained, {len(twice)} more than once")
    spares = sorted(flop for flop in chained if spare.match(flop) and flop not in used)
    findings.expect(not spares, f"{level} scan: no spare flop in a chain",
                    f"{level} scan: {len(spares)} spare flops in chains, first {spares[0] if spares else ''}")

    # A spare flop that a change uses must join a chain of its clock. On a
    # layout older than the change its clock is still tied, and it is left out.
    used_flops = sorted(name for name in used if spare.match(name) and spare.match(name).group(4) == "flop"
                        and layout.net_of.get((name, "CLK")) not in (None, f"{spare.match(name).group(1)}_lo"))
    unchained = [name for name in used_flops if chained.get(name, 0) != 1]
    if used_flops:
        findings.expect(not unchained, f"{level} scan: used spare flops chained once: {' '.join(used_flops)}",
                        f"{level} scan: used spare flop {unchained[0] if unchained else ''} is chained "
                        f"{chained.get(unchained[0], 0) if unchained else 0} times, it must join one chain")
    return lengths


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def spare_pattern(settings):
    prefix = re.escape(settings.get("SPARE_PREFIX") or "spare")
    return re.compile(rf"({prefix}_x(\d+)_y(\d+))_(\w+)$")


def spare_area(layout, masters, settings):
    pattern = spare_pattern(settings)
    return sum(masters[master].width * masters[master].height
               for name, (master, location) in layout.components.items() if pattern.match(name))


def read_spares(path):
    clusters = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if len(words) not in (5, 6) or not words[1].startswith(words[0] + "_"):
                    raise ValueError
                anchor = (float(words[3]), float(words[4]))
            except ValueError:
                raise ValueError(f"{path} line {number} is not a spare cell: {line.strip()}")
            cluster = clusters.setdefault(words[0], {"anchors": set(), "cells": {}})
            cluster["anchors"].add(anchor)
            cluster["cells"][words[1][len(words[0]) + 1:]] = (words[2], words[5] if len(words) == 6 else "")
    return clusters


# Cells that a later change took, as LEVEL/INSTANCE, since both levels name
# their spares alike
def read_used(path, levels):
    used = {level: set() for level in levels}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            entry = line.split("#", 1)[0].strip()
            if not entry:
                continue
            match = re.fullmatch(r"(\w+)/(\S+)", entry)
            if not match or match.group(1) not in used:
                raise ValueError(f"{path} line {number} is not a used spare of {' or '.join(levels)}: {line.strip()}")
            if match.group(2) in used[match.group(1)]:
                raise ValueError(f"{path} line {number} lists {entry} twice")
            used[match.group(1)].add(match.group(2))
    return used


def spare_roles(settings):
    roles = {"tielo": settings["SPARE_TIE_LOW_CELL"], "tiehi": settings["SPARE_TIE_HIGH_CELL"]}
    roles.update(entry.split(":") for entry in settings["SPARE_CLUSTER"].split())
    return roles


def spare_lattice(core, settings):
    # The clamped lattice of the lane, as the spare stage builds it
    x0, y0, x1, y1 = core
    pitch = float(settings["SPARE_PITCH"])
    extent = float(settings["SPARE_EXTENT"])
    points = {}
    for j in range(math.ceil((y1 - y0) / pitch) + 1):
        for i in range(math.ceil((x1 - x0) / pitch) + 1):
            if (i + j) % 2 == 0:
                x = min(max(x0 + i * pitch, x0 + extent), x1 - extent)
                y = min(max(y0 + j * pitch, y0 + extent), y1 - extent)
                points[f"{settings['SPARE_PREFIX']}_x{i:02d}_y{j:02d}"] = (x, y)
    return points


# A cell listed as used may be gone, rewired or chained, and is reported
# instead of checked. Its master and place still stand, since a change of
# the metal alone moves no cell.
def cluster_problems(cluster, listed, layout, netlist, roles, tie_high, limit, used, notes):
    anchors = listed["anchors"]
    differ = sorted(set(listed["cells"]) ^ set(roles))
    if differ:
        return [f"{cluster} is listed with other roles than the settings give, {' '.join(differ)} differ"]
    if len(anchors) != 1:
        return [f"{cluster} has {len(anchors)} anchors in the list"]
    absent = [role for role in roles if f"{cluster}_{role}" not in layout.components]
    missing = [role for role in absent if f"{cluster}_{role}" not in used]
    if missing and len(absent) == len(roles):
        return [f"cluster {cluster} has no cell in the DEF"]
    if missing:
        return [f"cluster {cluster} has {len(roles) - len(absent)} of {len(roles)} cells in the DEF, "
                f"missing {' '.join(missing[:4])}{' and more' if len(missing) > 4 else ''}"]

    problems = []
    low, high = f"{cluster}_lo", f"{cluster}_hi"
    origins = []
    for role, master in sorted(roles.items()):
        instance = f"{cluster}_{role}"
        want = "" if role.startswith("tie") else high if matches(role, tie_high) else low
        if listed["cells"][role] != (master, want):
            problems.append(f"{instance} is listed as {' on '.join(filter(None, listed['cells'][role]))}, "
                            f"the settings give {' on '.join(filter(None, (master, want)))}")
        if instance not in layout.components:
            notes.append(f"{instance} listed as used, not in the DEF")
            continue
        placed = layout.components[instance][0]
        origins.append(layout.components[instance][1][:2])
        if placed != master:
            problems.append(f"{instance} is {placed} in the DEF, the settings give {master}")
        if layout.status[instance] != "FIXED":
            problems.append(f"{instance} is {layout.status[instance]}, not FIXED")
        deviations = []
        if not role.startswith("tie"):
            for pin in netlist.signal_pins(instance, "INPUT"):
                net = layout.net_of.get((instance, pin))
                if net != want:
                    deviations.append(f"{instance} pin {pin} is on {net or 'no net'}, not on {want}")
            for pin in netlist.signal_pins(instance, "OUTPUT"):
                net = layout.net_of.get((instance, pin))
                if net is not None:
                    deviations.append(f"{instance} output {pin} drives {net}, spare outputs stay open")
        if instance in used:
            changes = [text.split(" ", 1)[1] for text in deviations]
            notes.append(f"{instance} listed as used, {'; '.join(changes) if changes else 'still as placed'}")
        else:
            problems += deviations

    for net, tie in ((low, f"{cluster}_tielo"), (high, f"{cluster}_tiehi")):
        deviations = []
        if net not in layout.nets:
            deviations.append(f"tie net {net} is missing")
        else:
            drivers = [instance for instance, pin in layout.nets[net]
                       if instance in layout.components and netlist.master(instance).directions.get(pin) == "OUTPUT"]
            strangers = [instance for instance, pin in layout.nets[net] if not instance.startswith(cluster + "_")]
            if drivers != [tie]:
                deviations.append(f"tie net {net} is driven by {' '.join(drivers) or 'nothing'}, not by {tie} alone")
            if strangers:
                deviations.append(f"tie net {net} also reaches {' '.join(strangers[:3])}")
        if tie in used:
            notes += [f"{tie} listed as used, {text}" for text in deviations]
        else:
            problems += deviations

    if not origins:
        return problems
    centre = (sum(x for x, y in origins) / len(origins), sum(y for x, y in origins) / len(origins))
    anchor = next(iter(anchors))
    spread = abs(centre[0] - anchor[0]) + abs(centre[1] - anchor[1])
    if spread > limit:
        problems.append(f"{cluster} centre ({centre[0]:.3f}, {centre[1]:.3f}) is {spread:.2f} um from its anchor, "
                        f"more than {limit:.1f}")
    return problems


def check_spares(findings, level, layout, masters, settings, path, used):
    unset = [name for name in SPARE_SETTINGS if not settings.get(name)]
    if unset:
        findings.failed(f"{level} spares: {', '.join(unset)} not set")
        return
    try:
        clusters = read_spares(path)
    except (OSError, ValueError) as error:
        findings.failed(f"{level} spares: cannot read the list: {error}")
        return
    netlist = Netlist(layout, masters)
    roles = spare_roles(settings)
    tie_high = settings["SPARE_TIE_HIGH"].split()
    limit = float(settings["SPARE_REACH"]) + SPARE_SPREAD
    problems = []
    notes = []

    # Clusters of the list, the DEF and the lattice
    pattern = spare_pattern(settings)
    placed = {pattern.match(name).group(1) for name in layout.components if pattern.match(name)}
    unlisted = sorted(placed - set(clusters))
    if unlisted:
        problems.append(f"clusters placed but not listed: {' '.join(unlisted[:4])}{' and more' if len(unlisted) > 4 else ''}")
    if settings["SPARE_PLACES"] == "core":
        points = spare_lattice(layout.core(), settings)
        absent = sorted(set(points) - set(clusters) - placed)
        stray = sorted((set(clusters) | placed) - set(points))
        if absent:
            problems.append(f"lattice points without a cluster: {' '.join(absent)}")
        if stray:
            problems.append(f"clusters off the lattice: {' '.join(stray)}")
        for cluster in sorted(set(clusters) & set(points)):
            for x, y in clusters[cluster]["anchors"]:
                px, py = points[cluster]
                if abs(x - px) > SPARE_ANCHOR_ACCURACY or abs(y - py) > SPARE_ANCHOR_ACCURACY:
                    problems.append(f"{cluster} anchor ({x:.3f}, {y:.3f}) is not its lattice point ({px:.3f}, {py:.3f})")

    # Used cells
    cells = {f"{cluster}_{role}" for cluster, entry in clusters.items() for role in entry["cells"]}
    strangers = sorted(used - cells)
    if strangers:
        problems.append(f"{layout.design}/{strangers[0]} is listed as used but is no spare cell of {path}"
                        f"{f', and {len(strangers) - 1} more' if len(strangers) > 1 else ''}")

    for cluster in sorted(clusters):
        problems += cluster_problems(cluster, clusters[cluster], layout, netlist, roles, tie_high, limit, used, notes)

    for text in notes:
        findings.note(f"{level} spares: {layout.design}/{text}")
    for text in problems[:10]:
        findings.failed(f"{level} spares: {text}")
    if len(problems) > 10:
        findings.failed(f"{level} spares: {len(problems) - 10} more problems")
    if not clusters:
        findings.failed(f"{level} spares: {path} lists no cluster")
    elif not problems:
        exempt = f", {len(used)} used {'cells' if len(used) > 1 else 'cell'} exempt" if used else ""
        findings.passed(f"{level} spares: {len(clusters)} clusters of {len(roles)} cells, fixed, inputs tied in "
                        f"their own cluster, outputs open, centres within {limit:.1f} um of their anchors{exempt}")


# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
def check_lane(findings, layout, masters, settings, used):
    netlist = Netlist(layout, masters)
    lx, ly, ux, uy = layout.die
    aspect = (uy - ly) / (ux - lx)
    findings.expect(abs(aspect / LANE_ASPECT - 1.0) <= LANE_ASPECT_SPREAD,
                    f"lane outline {ux - lx:.3f} x {uy - ly:.3f} um, height to width {aspect:.2f} (plan {LANE_ASPECT:.2f})",
                    f"lane outline height to width {aspect:.2f}, the plan's {LANE_ASPECT:.2f} within {100 * LANE_ASPECT_SPREAD:.0f}%")

    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    blocks = []
    for name, (master_name, location) in layout.components.items():
        master = masters[master_name]
        if master.kind.startswith("BLOCK"):
            blocks.append(name)
        else:
            cell_area += master.width * master.height
    utilization = 100.0 * cell_area / core_area
    spares = spare_area(layout, masters, settings)
    bare = 100.0 * (cell_area - spares) / core_area
    configured = float(settings.get("PARTITION_UTILIZATION", "0"))
    findings.expect(configured == LANE_UTILIZATION_PLAN,
                    f"lane floorplan sized for {configured:.0f}% utilization",
                    f"lane floorplan sized for {configured:.0f}% utilization, the plan's is {LANE_UTILIZATION_PLAN:.0f}%")
    low, high = LANE_UTILIZATION_WINDOW
    text = (f"lane utilization {utilization:.1f}% with spares, {bare:.1f}% without "
            f"({cell_area:.1f} of {core_area:.1f} um2, {spares:.1f} of spares)")
    findings.expect(low <= utilization <= high, f"{text}, window {low:.0f} to {high:.0f}%",
                    f"{text} is outside {low:.0f} to {high:.0f}%")
    findings.expect(not blocks, "lane keep-outs: the partition holds no macro",
                    f"lane holds macros, which the plan does not: {', '.join(blocks)}")

    check_pin_sides(findings, "lane", layout, [(LANE_SOUTH_PORTS, "south"), (["*"], "north")])
    expected = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "rx_clk"}
    lengths = check_chains(findings, "lane", layout, netlist, settings, expected, used)
    check_layers(findings, "lane", layout, settings, LANE_MAX_LAYER)
    return cell_area, spares, lengths


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
def pin_side(layout, masters, name):
    master_name, (x, y, orient) = layout.components[name]
    master = masters[master_name]
    xs = [value for values in master.pin_x.values() for value in values]
    mean = sum(xs) / len(xs)
    if orient in ("FN", "S"):
        mean = master.width - mean
    return "west" if mean < master.width / 2.0 else "east"


def check_top(findings, layout, masters, settings, lane_cell_area, lane_spare_area, lane_lengths, used):
    netlist = Netlist(layout, masters)
    lx, ly, ux, uy = layout.die
    aspect = (ux - lx) / (uy - ly)
    findings.expect(abs(aspect / TOP_ASPECT - 1.0) <= TOP_ASPECT_SPREAD,
                    f"top outline {ux - lx:.3f} x {uy - ly:.3f} um, {aspect:.2f}:1",
                    f"top outline {ux - lx:.3f} x {uy - ly:.3f} um is {aspect:.2f}:1, the plan's is {TOP_ASPECT:.0f}:1")

    # flat utilization
    core = layout.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    top_cells = 0.0
    macro_area = 0.0
    lanes = {}
    payloads = {}
    stamps = {}
    for name, (master_name, location) in layout.components.items():
        master = masters[master_name]
        area = master.width * master.height
        bare = name.replace("\\", "")
        if master_name == LANE_MASTER:
            match = re.fullmatch(r"u_lane(\d+)", bare)
            lanes[int(match.group(1)) if match else bare] = name
        elif master_name.startswith(("FILLER", "DECAP")):
            # fill and decap of a routed level, which a placed one lacks
            continue
        elif master.kind.startswith("BLOCK"):
            macro_area += area
            match = re.match(r"u_bank(\d+)_(payload|stamp)", bare)
            if match:
                (payloads if match.group(2) == "payload" else stamps)[int(match.group(1))] = name
        else:
            top_cells += area
    flat = top_cells + len(lanes) * lane_cell_area + macro_area
    utilization = 100.0 * flat / core_area
    spares = spare_area(layout, masters, settings) + len(lanes) * lane_spare_area
    bare = 100.0 * (flat - spares) / core_area
    low, high = TOP_UTILIZATION_WINDOW
    text = (f"top flat utilization {utilization:.1f}% with spares, {bare:.1f}% without ({top_cells:.1f} top, "
            f"{len(lanes)} x {lane_cell_area:.1f} partition, {macro_area:.1f} macro, {spares:.1f} of spares, "
            f"over {core_area:.1f} um2)")
    findings.expect(low <= utilization <= high, f"{text}, window {low:.0f} to {high:.0f}%",
                    f"{text} is outside {low:.0f} to {high:.0f}%")

    # partition row and channels
    findings.expect(sorted(lanes) == list(range(LANES)), f"top holds partitions u_lane0 to u_lane{LANES - 1}",
                    f"top partitions found: {sorted(lanes)}")
    boxes = {lane: layout.box(lanes[lane], masters) for lane in lanes if isinstance(lane, int)}
    order = sorted(boxes, key=lambda lane: boxes[lane][0])
    findings.expect(order == sorted(boxes), "top partitions stand lane 0 west to lane 3 east",
                    f"top partitions stand in the order {order} from west to east")
    channels = [boxes[order[i + 1]][0] - boxes[order[i]][2] for i in range(len(order) - 1)]
    findings.expect(all(0.0 < width <= CHANNEL_LIMIT for width in channels),
                    f"top channels {', '.join(f'{width:.3f}' for width in channels)} um, at most {CHANNEL_LIMIT:.0f}",
                    f"top channels {', '.join(f'{width:.3f}' for width in channels)} um, the plan allows up to {CHANNEL_LIMIT:.0f}")
    for lane in sorted(lanes):
        orient = layout.components[lanes[lane]][1][2]
        if orient != "N":
            findings.failed(f"top partition {lanes[lane]} is placed {orient}, the plan places it R0")

    # macro orientation and facing pins
    for lane in range(LANES):
        if lane not in payloads or lane not in stamps:
            findings.failed(f"top bank pair of lane {lane} not found")
            continue
        payload, stamp = payloads[lane], stamps[lane]
        payload_orient = layout.components[payload][1][2]
        stamp_orient = layout.components[stamp][1][2]
        payload_box = layout.box(payload, masters)
        stamp_box = layout.box(stamp, masters)
        problems = []
        if payload_orient != "FN":
            problems.append(f"payload macro is {payload_orient}, the plan mirrors it (MY)")
        if stamp_orient != "N":
            problems.append(f"stamp macro is {stamp_orient}, the plan places it R0")
        if not payload_box[2] <= stamp_box[0]:
            problems.append("payload macro is not west of the stamp macro")
        if pin_side(layout, masters, payload) != "east" or pin_side(layout, masters, stamp) != "west":
            problems.append("macro pins do not face each other")
        if problems:
            findings.failed(f"top bank pair of lane {lane}: {'; '.join(problems)}")
        else:
            findings.passed(f"top bank pair of lane {lane}: payload MY, stamp R0, pins facing across "
                            f"{stamp_box[0] - payload_box[2]:.3f} um")

    # keep-outs round macros and partitions
    keep_out = []
    for name in list(payloads.values()) + list(stamps.values()) + list(lanes.values()):
        x0, y0, x1, y1 = layout.box(name, masters)
        keep_out.append((x0 - MACRO_KEEP_OUT, y0 - MACRO_KEEP_OUT, x1 + MACRO_KEEP_OUT, y1 + MACRO_KEEP_OUT, name))
    intruders = []
    for name, (master_name, location) in layout.components.items():
        if location is None or masters[master_name].kind.startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = layout.box(name, masters)
        for kx0, ky0, kx1, ky1, macro in keep_out:
            if x0 < kx1 - 1e-6 and x1 > kx0 + 1e-6 and y0 < ky1 - 1e-6 and y1 > ky0 + 1e-6:
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    findings.expect(not intruders,
                    f"top keep-outs: no cell within {MACRO_KEEP_OUT} um of a macro or partition",
                    f"top keep-outs: {len(intruders)} cells inside, first {intruders[0] if intruders else ''}")

    # pins
    check_pin_sides(findings, "top", layout, [(TOP_SOUTH_PORTS, "south"), (TOP_NORTH_PORTS, "north"),
                                               (TOP_WEST_PORTS, "west"), (["*"], "listed")])
    clock = layout.pins.get("clk_core", {}).get("location")
    centre = (lx + ux) / 2.0
    findings.expect(clock is not None and abs(clock[0] - centre) <= CLOCK_PIN_SPREAD,
                    f"top clk_core pin at x {clock[0] if clock else 0:.3f} um, the north centre",
                    f"top clk_core pin is {abs(clock[0] - centre) if clock else 'not placed'} um from the north centre")

    # chains: partition chains pass through, the top's own are traced
    scan_in = settings.get("SCAN_IN_PORT", "scan_in")
    scan_out = settings.get("SCAN_OUT_PORT", "scan_out")
    broken = []
    for lane in range(LANES):
        for k in range(CHAINS_PER_LANE):
            index = CHAINS_PER_LANE * lane + k
            if lane not in lanes:
                broken.append(f"{index} (no u_lane{lane})")
                continue
            start = layout.net_of.get(("PIN", f"{scan_in}[{index}]"))
            flops, end, detail = netlist.trace_chain(start, f"{scan_out}[{index}]", "-", 0)
            if end != "block" or detail != (lanes[lane], f"{scan_in}[{k}]"):
                broken.append(f"{index} (scan_in[{index}] does not reach {lanes[lane]}/{scan_in}[{k}])")
            elif not netlist.reach_port_from(lanes[lane], f"{scan_out}[{k}]", f"{scan_out}[{index}]"):
                broken.append(f"{index} ({lanes[lane]}/{scan_out}[{k}] does not reach scan_out[{index}])")
    if broken:
        findings.failed(f"top partition scan chains broken: {'; '.join(broken[:4])}{' and more' if len(broken) > 4 else ''}")
    else:
        findings.passed(f"top partition scan chains 0 to {LANES * CHAINS_PER_LANE - 1} pass through u_lane0 to u_lane{LANES - 1}, "
                        f"{' '.join(str(lane_lengths.get(k, 0)) for k in range(CHAINS_PER_LANE))} flops each")
    expected = {16: "clk_core", 17: "clk_core", 18: "clk_core", 19: "ring_clk"}
    check_chains(findings, "top", layout, netlist, settings, expected, used)
    check_layers(findings, "top", layout, settings, TOP_MAX_LAYER, TOP_POWER_LAYERS)


def main():
    parser = argparse.ArgumentParser(description="placed levels against the floorplan and scan targets")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition views")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lane-config", nargs="+", required=True, help="later files override earlier ones")
    parser.add_argument("--lane-spares", required=True, help="spare list of the placed lane")
    parser.add_argument("--top-def")
    parser.add_argument("--top-config", nargs="+")
    parser.add_argument("--top-spares")
    parser.add_argument("--used", default=SPARE_USED, help="spare cells taken by later changes")
    arguments = parser.parse_args()
    if arguments.top_def and not (arguments.top_config and arguments.top_spares):
        parser.error("--top-def needs --top-config and --top-spares")

    findings = Findings()
    try:
        used = read_used(arguments.used, (LANE_MASTER, TOP_DESIGN))
    except (OSError, ValueError) as error:
        findings.failed(f"spares: cannot read the used list: {error}")
        used = {LANE_MASTER: set(), TOP_DESIGN: set()}
    masters = read_lef(arguments.lef)
    lane = Layout(arguments.lane_def)
    missing = sorted({master for master, location in lane.components.values() if master not in masters})
    if missing:
        print(f"check_floorplan: no view of {', '.join(missing[:5])}")
        return 2
    lane_settings = read_config(arguments.lane_config)
    lane_area, lane_spares, lane_lengths = check_lane(findings, lane, masters, lane_settings, used[LANE_MASTER])
    check_spares(findings, "lane", lane, masters, lane_settings, arguments.lane_spares, used[LANE_MASTER])

    if arguments.top_def:
        top = Layout(arguments.top_def)
        missing = sorted({master for master, location in top.components.values() if master not in masters})
        if missing:
            print(f"check_floorplan: no view of {', '.join(missing[:5])}")
            return 2
        top_settings = read_config(arguments.top_config)
        check_top(findings, top, masters, top_settings, lane_area, lane_spares, lane_lengths, used[TOP_DESIGN])
        check_spares(findings, "top", top, masters, top_settings, arguments.top_spares, used[TOP_DESIGN])
    else:
        findings.note("the top is not placed, so only the lane partition was checked")
        if used[TOP_DESIGN]:
            findings.note(f"{len(used[TOP_DESIGN])} used spares of {TOP_DESIGN} not checked")

    if findings.failures:
        print(f"check_floorplan: {len(findings.failures)} targets missed")
        return 1
    print("check_floorplan: every floorplan and scan target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
