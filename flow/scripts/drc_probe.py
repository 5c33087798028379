#!/usr/bin/env python3
# ============================================================================
# drc_probe.py  windows that a DRC seed would draw
# ============================================================================
"""Starts sign-off's DRC of a level with a seed, waits until the draw has
clipped its windows and the deck has started on the first of them, stops
the run, and prints the windows that the seed draws. A probe checks nothing:
it only picks the seeds whose draws add windows that no draw has checked."""

import argparse
import glob
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402

TIMEOUT_S = 900


def probe(config, seed, folder, name):
    command = ["signoff", "run", config, "--only", "drc", "--seed", str(seed), "-j", "1", "--out", folder]
    log = open(folder + ".log", "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    started = time.time()
    windows = []
    try:
        while True:
            if process.poll() is not None:
                drc_windows.fail(name, f"seed {seed}: the run ended before its deck started, see {folder}.log")
            if time.time() - started > TIMEOUT_S:
                drc_windows.fail(name, f"seed {seed}: no window clipped in {TIMEOUT_S} s")
            if glob.glob(os.path.join(folder, "drc", "window*.log.cmd")):
                windows = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
                break
            time.sleep(5)
    finally:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--windows", type=int, required=True, help="windows on the die")
    arguments = parser.parse_args()
    name = f"drc_probe_{arguments.seed}"

    folder = os.path.join(arguments.work, f"seed-{arguments.seed}")
    windows = probe(arguments.config, arguments.seed, folder, name)

    import klayout.db as db
    layout = db.Layout()
    layout.read(windows[0])
    box = layout.top_cell().dbbox()
    die = (box.width(), box.height())
    columns = int(-(-round(die[0] / drc_windows.WINDOW_UM, 6) // 1))
    rows = int(-(-round(die[1] / drc_windows.WINDOW_UM, 6) // 1))
    if columns * rows != arguments.windows:
        drc_windows.fail(name, f"{columns} x {rows} windows, {arguments.windows} expected")
    indices = sorted(drc_windows.window_index(path, die, columns, rows, name) for path in windows)
    shutil.rmtree(folder, ignore_errors=True)
    print(f"{arguments.seed} " + " ".join(str(index) for index in indices))


if __name__ == "__main__":
    main()
