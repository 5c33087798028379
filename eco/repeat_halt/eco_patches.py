# ============================================================================
# eco_patches.py  patch rectangles of the held nets
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--nets", required=True, help="changed nets, which are not held")
parser.add_argument("--output", required=True)
args = parser.parse_args()

# The router's path walk leaves out the RECT patches of a net's wiring, so
# they are read from the DEF and held as shapes of their own.
changed = {name.replace("\\", "") for name in open(args.nets).read().split()}
patch = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:[A-Z]\S*\s+)*\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
name = None
inside = False
count = 0
with open(args.output, "w") as output:
    for line in open(args.definition):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            name = start.group(1)
        if "RECT" not in line:
            continue
        match = patch.search(line)
        if not match or name is None:
            sys.exit(f"eco_patches: unparsed patch: {line.strip()[:80]}")
        if name.replace("\\", "") in changed:
            continue
        layer, x, y, x1, y1, x2, y2 = match.groups()
        x, y = int(x), int(y)
        output.write(f"{name} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}\n")
        count += 1
print(f"eco_patches: {count} patches of held nets")
