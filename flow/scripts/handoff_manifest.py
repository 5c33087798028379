#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  size, checksum, run and commit of each view
# ============================================================================

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"handoff_manifest: git {' '.join(words)}: {result.stderr.strip()}", file=sys.stderr)
        sys.exit(1)
    return result.stdout.strip()


# Any change to the checkout, untracked files included, marks the commit as
# dirty, since the views may then rest on files that the commit lacks.
commit = git("rev-parse", "HEAD")
if git("status", "--porcelain", "--untracked-files=normal"):
    commit += "-dirty"

folder = Path(arguments.folder)
output = Path(arguments.output)
files = sorted(path for path in folder.rglob("*") if path.is_file() and path != output)
if not files:
    print(f"handoff_manifest: no files in {folder}", file=sys.stderr)
    sys.exit(1)

rows = []
for path in files:
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    rows.append((str(path.relative_to(folder)), path.stat().st_size, digest.hexdigest()))

width = max(len(row[0]) for row in rows)
lines = [f"# Tojil-SNAP hand-off views, run {arguments.run}, commit {commit}",
         f"# {'file':<{width - 2}} {'bytes':>10}  {'md5':<32}  run  commit"]
lines += [f"{name:<{width}} {size:>10}  {md5}  {arguments.run}  {commit}" for name, size, md5 in rows]
output.write_text("\n".join(lines) + "\n")
print(f"{output}: {len(rows)} files, run {arguments.run}, commit {commit}")
