#!/usr/bin/env python3
# ============================================================================
# grade_survey.py  failing endpoints grouped by class
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import OrderedDict

# Interfaces by port name, first match wins
INTERFACES = [
    ("scan ports in functional mode", ["scan_*", "test_mode"]),
    ("PHY receive ports", ["phy_rx*"]),
    ("PHY transmit ports", ["phy_tx*"]),
    ("fabric ports", ["fab_*"]),
    ("cycle sync ports", ["sync_*"]),
    ("ring ports", ["ring_in_*", "ring_out_*"]),
    ("band ports of the partition", ["core_rst", "halt", "restore", "cycle*", "cfg_latency*", "rei_*",
                                     "cap_*", "status*", "drained"]),
]

CLASSES = [name for name, _ in INTERFACES] + [
    "crossings (maximum delay)",
    "clock-gate enables",
    "bank read",
    "bank inputs",
    "halt and cycle counter",
    "capture",
    "register to register",
]


def interface(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    raise SystemExit(f"grade_survey: port {port} belongs to no interface")


def classify(kind, start, start_cell, end, end_cell):
    if kind == "max_delay":
        return "crossings (maximum delay)"
    if "/" not in start or start_cell == "port":
        return interface(start)
    if "/" not in end or end_cell == "port":
        return interface(end)
    if end_cell.startswith("ICG"):
        return "clock-gate enables"
    if start_cell.startswith("fakeram"):
        return "bank read"
    if end_cell.startswith("fakeram"):
        return "bank inputs"
    if re.match(r"(u_seq|u_cycle)[./]", start):
        return "halt and cycle counter"
    if re.match(r"u_capture[./]", end) or re.match(r"u_capture[./]", start):
        return "capture"
    return "register to register"


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="grade_survey.tcl reports")
arguments = parser.parse_args()

print(f"{'level':6} {'corner':6} {'check':5} {'class':34} {'failing':>7} {'thin':>6} {'worst ps':>9}  worst endpoint")
for path in arguments.reports:
    with open(path) as file:
        lines = file.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise SystemExit(f"grade_survey: {path} has no header line")
    level, corner = lines[0].split()[1:3]
    groups = OrderedDict()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 8:
            raise SystemExit(f"grade_survey: {path}:{number}: unparsed line: {line}")
        check, slack, kind, clock, start, start_cell, end, end_cell = fields
        name = classify(kind, start, start_cell, end, end_cell)
        group = groups.setdefault((check, name), [0, 0, None, ""])
        group[0] += float(slack) < 0
        group[1] += 1
        if group[2] is None or float(slack) < group[2]:
            group[2] = float(slack)
            group[3] = f"{start} -> {end}"
    for check in ("setup", "hold"):
        for name in CLASSES:
            if (check, name) in groups:
                failing, thin, worst, ends = groups[(check, name)]
                print(f"{level:6} {corner:6} {check:5} {name:34} {failing:>7} {thin:>6} {worst:>9.1f}  {ends}")
