#!/usr/bin/env python3
# ============================================================================
# grade_design.py  design file of a faster grade
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--clocks", nargs="+", required=True)
arguments = parser.parse_args()

with open(arguments.source) as file:
    design = json.load(file)

# The named clocks take the grade's period as their timing target. Their
# simulation period stays the source's, because the testbench's core clock
# rounds half of 0.833 ns to its 1 ps precision and its arm margins count
# core cycles against the 10 ns ring, so it runs at 1.0 ns only.
found = set()
for clock in design["clocks"]:
    if clock["port"] in arguments.clocks:
        clock["target_ns"] = arguments.period_ns
        found.add(clock["port"])
missing = sorted(set(arguments.clocks) - found)
if missing:
    raise SystemExit(f"grade_design: no clock {' '.join(missing)} in {arguments.source}")

with open(arguments.output, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
