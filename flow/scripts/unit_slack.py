#!/usr/bin/env python3
# ============================================================================
# unit_slack.py  worst setup slack of each unit's endpoints
# ============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="worst endpoint slack by unit")
parser.add_argument("report", help="endpoint report of the timer, one line an endpoint")
arguments = parser.parse_args()

worst = {}
count = collections.Counter()
for line in open(arguments.report):
    fields = line.split()
    if len(fields) < 5 or fields[-1] not in ("(MET)", "(VIOLATED)"):
        continue
    slack = float(fields[-2])
    unit = fields[0].split(".")[0].split("/")[0].replace("\\", "")
    unit = re.sub(r"\[\d+\].*", "", unit)
    unit = re.sub(r"\d+$", "", unit)
    count[unit] += 1
    worst[unit] = min(worst.get(unit, slack), slack)

if not worst:
    sys.exit("unit_slack: no endpoint in " + arguments.report)
print(f"{'unit':24s} {'endpoints':>9s} {'worst (ps)':>10s}")
for unit in sorted(worst, key=worst.get):
    print(f"{unit:24s} {count[unit]:9d} {worst[unit]:10.1f}")
