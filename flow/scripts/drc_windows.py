#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  windows covered by sampled DRC draws
# ============================================================================
"""Reads the folders of sign-off DRC draws of one level and lists the 10 um
windows that each draw checked, and which windows no draw has checked yet.

Each window is found from the clipped GDS that the draw wrote for it, on
the grid that the draw's note gives."""

import argparse
import glob
import json
import math
import os
import re
import sys

WINDOW_UM = 10.0


def fail(name, text):
    print(f"{name} FAIL  cannot run: {text}")
    sys.exit(1)


# GDS layers of the routing metals and vias, by the direction of their
# wires. M1 is left out, since it lies inside cells that the clip keeps whole.
VERTICAL = {30, 50, 70, 90}
HORIZONTAL = {20, 40, 60, 80}
VIAS = {21, 25, 35, 45, 55, 65, 75, 85}
MARGIN_UM = 2.5


# The clip keeps every shape that touches it whole, so a window is read from
# the wires' extent across their direction and from the vias, and must fit
# exactly one window of the grid, grown by a margin for the clip's halo and
# the widest strap.
def fit(low, high, pitch, count, axis, path, name):
    fits = [index for index in range(count)
            if low >= index * pitch - MARGIN_UM and high <= (index + 1) * pitch + MARGIN_UM]
    if len(fits) != 1:
        fail(name, f"{path}: shapes from {low:.3f} to {high:.3f} um in {axis} fit windows {fits}")
    return fits[0]


def window_index(path, die, columns, rows, name):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    x_range = [math.inf, -math.inf]
    y_range = [math.inf, -math.inf]
    for index in layout.layer_indexes():
        layer = layout.get_info(index).layer
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if layer in VERTICAL or layer in VIAS:
            x_range = [min(x_range[0], box.left), max(x_range[1], box.right)]
        if layer in HORIZONTAL or layer in VIAS:
            y_range = [min(y_range[0], box.bottom), max(y_range[1], box.top)]
    if math.isinf(x_range[0]) or math.isinf(y_range[0]):
        fail(name, f"no routing layer in {path}")

    column = fit(*x_range, die[0] / columns, columns, "x", path, name)
    row = fit(*y_range, die[1] / rows, rows, "y", path, name)
    return row * columns + column


def read_draw(folder, name):
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        fail(name, f"no {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(name, f"{report_path} has no drc check")

    counted = None
    for note in drc.get("notes", []):
        match = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            counted = (int(match.group(1)), int(match.group(2)))
    if counted is None:
        fail(name, f"{report_path} gives no window count")
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if markers is None:
        fail(name, f"{report_path} gives no drc_violations figure")

    windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(windows) != counted[0]:
        fail(name, f"{folder} holds {len(windows)} window GDS files, the note says {counted[0]}")
    for path in windows:
        log = path[:-4] + ".log"
        if not os.path.isfile(log) or "DECK FINISHED" not in open(log).read():
            fail(name, f"{log} does not show a finished deck")
    return drc["status"], markers, counted, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--draw", action="append", required=True,
                        help="SEED=FOLDER of one draw")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    name = arguments.name

    import klayout.db as db

    lines = []
    covered = set()
    total = None
    grid = None
    failed = []
    for entry in arguments.draw:
        seed, _, folder = entry.partition("=")
        status, markers, counted, windows = read_draw(folder, name)
        if total is None:
            layout = db.Layout()
            layout.read(windows[0])
            box = layout.top_cell().dbbox()
            die = (box.width(), box.height())
            grid = (math.ceil(round(die[0] / WINDOW_UM, 6)), math.ceil(round(die[1] / WINDOW_UM, 6)))
            total = counted[1]
            if grid[0] * grid[1] != total:
                fail(name, f"a {die[0]} x {die[1]} um die gives {grid[0]} x {grid[1]} windows, the note says {total}")
        elif counted[1] != total:
            fail(name, f"draw {seed} counts {counted[1]} windows on the die, others {total}")

        indices = sorted(window_index(path, die, grid[0], grid[1], name) for path in windows)
        if len(set(indices)) != len(indices):
            fail(name, f"draw {seed} checked a window twice")
        new = len(set(indices) - covered)
        covered.update(indices)
        lines.append(f"{seed:>6} {status:>6} {markers:>8} {len(indices):>8} {new:>6} {len(covered):>8}  "
                     + " ".join(str(index) for index in indices))
        if status != "pass" or markers != 0:
            failed.append(f"draw {seed}: {status}, {markers} markers")

    missing = sorted(set(range(total)) - covered)
    with open(arguments.output, "w") as output:
        output.write(f"# written by flow/scripts/drc_windows.py from the draws' folders\n")
        output.write(f"# die {die[0]} x {die[1]} um, {grid[0]} x {grid[1]} windows, "
                     f"index = row * {grid[0]} + column from the lower left\n")
        output.write(f"{'seed':>6} {'drc':>6} {'markers':>8} {'windows':>8} {'new':>6} {'covered':>8}  windows\n")
        output.write("\n".join(lines) + "\n")
        output.write(f"covered {len(covered)} of {total}; not yet checked: "
                     f"{' '.join(str(index) for index in missing) or 'none'}\n")

    summary = f"{len(arguments.draw)} draws, {len(covered)} of {total} windows checked"
    if failed:
        print(f"{name} FAIL  {summary}; {'; '.join(failed)}")
        sys.exit(1)
    if missing:
        print(f"{name} FAIL  {summary}; {len(missing)} windows never checked")
        sys.exit(1)
    print(f"{name} PASS  {summary}, no marker")


if __name__ == "__main__":
    main()
