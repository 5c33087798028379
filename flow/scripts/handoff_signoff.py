#!/usr/bin/env python3
# ============================================================================
# handoff_signoff.py  netlist and parasitics that sign-off read
# ============================================================================

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--layout", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"handoff_signoff: {arguments.design}: {text}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# The sign-off run writes its report last, so a run still going has none.
# Its parasitics serve only if it read exactly the layout handed off.
folder = Path(arguments.signoff)
try:
    report = json.load(open(folder / "report.json"))
except (OSError, ValueError) as error:
    fail(f"no finished sign-off run in {folder} ({error})")
inputs = report.get("inputs", {})
for path in arguments.layout:
    if path not in inputs:
        fail(f"the sign-off run in {folder} did not read {path}")
    if inputs[path] != sha256(path):
        fail(f"the sign-off run in {folder} read another {path}: run sign-off of {arguments.design} again")

output = Path(arguments.output)
copies = [(folder / "layout" / "final.v", output / f"{arguments.design}.v")]
copies += [(folder / "parasitics" / f"{corner}.spef", output / f"{arguments.design}_{corner}.spef")
           for corner in arguments.corners]
for source, target in copies:
    if not source.is_file() or source.stat().st_size == 0:
        fail(f"no {source}")
    shutil.copyfile(source, target)

# A new run empties the folder first, so the report must still be the same
# once the files are copied.
if not (folder / "report.json").is_file() or json.load(open(folder / "report.json")) != report:
    fail(f"a new sign-off run started in {folder} during the copy")
print(f"{arguments.design}: netlist and parasitics of sign-off run {folder} "
      f"(verdict {report.get('verdict', 'none')}), which read {' '.join(arguments.layout)}")
