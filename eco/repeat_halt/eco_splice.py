# ============================================================================
# eco_splice.py  changed nets' wiring into the patched DEF
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--layers", required=True, help="routing layers the change may use")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


def net_entries(path):
    """Lines of the NETS section, and each entry's first and last line."""
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    i = start + 1
    while i < end:
        match = re.match(r"\s*-\s+(\S+)", lines[i])
        if not match:
            sys.exit(f"eco_splice: unparsed line {i + 1} of {path}: {lines[i][:80]}")
        first = i
        while not lines[i].rstrip().endswith(";"):
            i += 1
        entries[plain(match.group(1))] = (first, i)
        i += 1
    return lines, entries


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


changed = [plain(name) for name in open(args.nets).read().split()]
layers = set(args.layers.split())
base_lines, base_entries = net_entries(args.base)
routed_lines, routed_entries = net_entries(args.routed)

replacement = {}
for name in changed:
    if name not in base_entries or name not in routed_entries:
        sys.exit(f"eco_splice: net {name} missing from the {'base' if name not in base_entries else 'routed'} DEF")
    first, last = base_entries[name]
    base_text = "\n".join(base_lines[first:last + 1])
    first, last = routed_entries[name]
    routed_text = "\n".join(routed_lines[first:last + 1])
    if pins(base_text) != pins(routed_text):
        sys.exit(f"eco_splice: net {name} connects other pins in the routed DEF")
    if "ROUTED" not in routed_text:
        sys.exit(f"eco_splice: net {name} has no wiring in the routed DEF")
    # A path of one point is a via from that layer; two points or a patch
    # put metal on the layer.
    for layer, body in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^\n]*)", routed_text):
        metal = body.count("(") > 1 or "RECT" in body or not re.search(r"\)\s+\S+", body)
        if metal and layer not in layers:
            sys.exit(f"eco_splice: net {name} has metal on {layer}: {layer} {body[:60]}")
    replacement[base_entries[name][0]] = (base_entries[name][1], routed_lines[first:last + 1])

output = []
i = 0
while i < len(base_lines):
    if i in replacement:
        last, lines = replacement[i]
        output.extend(lines)
        i = last + 1
    else:
        output.append(base_lines[i])
        i += 1
open(args.output, "w").write("\n".join(output))
print(f"eco_splice: {len(changed)} nets spliced into {args.output}")
