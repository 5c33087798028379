#!/usr/bin/env python3
# ============================================================================
# check_views_spef.py  parasitics without the output port nets
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

try:
    lines = open(arguments.spef).read().splitlines(keepends=True)
except OSError as error:
    print(f"check_views_spef: cannot read {arguments.spef}: {error.strerror}", file=sys.stderr)
    sys.exit(1)

# A net is dropped whole, from its *D_NET line to its *END, when one of its
# connections is an output port.
kept, net, dropped, nets = [], [], 0, 0
for line in lines:
    if net:
        net.append(line)
        if line.startswith("*END"):
            nets += 1
            if any(entry.startswith("*P ") and entry.split()[2:3] == ["O"] for entry in net):
                dropped += 1
            else:
                kept += net
            net = []
    elif line.startswith("*D_NET"):
        net = [line]
    else:
        kept.append(line)
if net or nets == 0 or dropped == 0:
    print(f"check_views_spef: {arguments.spef}: {nets} nets, {dropped} on output ports", file=sys.stderr)
    sys.exit(1)

with open(arguments.output, "w") as output:
    output.writelines(kept)
print(f"{arguments.output}: {nets - dropped} of {nets} nets, without the {dropped} output port nets")
