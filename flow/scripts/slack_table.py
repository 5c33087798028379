#!/usr/bin/env python3
# ============================================================================
# slack_table.py  setup and hold by level, mode and corner
# ============================================================================
"""Writes the worst setup and hold slack of each level in each mode and
corner from sign-off's reports, and of the flat top from the own flat timing
reports, as an RST table with a second table of the worst paths."""

import argparse
import json
import re
import sys

MODES = ("func", "shift")
SIGNOFF_CORNERS = ("SS", "TT", "FF")
FLAT_CORNERS = {"slow": "SS", "fast": "FF"}

# Setup counts register and output ends, hold likewise. Recovery and removal
# are listed apart in sign-off's report and are not part of this table.
KINDS = {"setup": ("setup", "output_setup"), "hold": ("hold", "output_hold")}

ITEM = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least [-0-9.]+\), (.+)$")


def fail(text):
    print(f"slack_table FAIL  cannot run: {text}")
    sys.exit(1)


def read_signoff(level, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    slack = report.get("checks", {}).get("slack")
    if slack is None:
        fail(f"{path} has no slack check")
    items = {item["name"]: item for item in slack.get("items", [])}

    rows = []
    for mode in MODES:
        for corner in SIGNOFF_CORNERS:
            row = {"level": level, "mode": mode, "corner": corner}
            for kind, names in KINDS.items():
                worst = None
                for name in names:
                    item = items.get(f"{name}/{mode}/{corner}")
                    if item is None:
                        continue
                    match = ITEM.match(item["text"])
                    if not match:
                        fail(f"{path}: cannot read item {name}/{mode}/{corner}: {item['text']}")
                    value = float(match.group(1)) * 1000.0
                    if worst is None or value < worst[0]:
                        worst = (value, match.group(2))
                if worst is None:
                    fail(f"{path} has no {kind} item for {mode} at {corner}")
                row[kind] = worst
            rows.append(row)
    return report.get("verdict", "unknown"), rows


def read_flat(mode, corner, path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    row = {"level": "flat", "mode": mode, "corner": FLAT_CORNERS[corner]}
    for kind in KINDS:
        match = re.search(rf"^{kind} +worst +(-?[0-9.]+) ps", text, re.MULTILINE)
        if not match:
            fail(f"{path} gives no worst {kind}")
        section = text[match.end():]
        following = re.search(r"^\S+ +worst ", section, re.MULTILINE)
        if following:
            section = section[:following.start()]

        # The paths come in order of path group, so the worst is found by slack
        worst = float(match.group(1))
        found = None
        for block in re.split(r"\n(?=Startpoint: )", section):
            ends = re.search(r"Startpoint: (\S+).*?Endpoint: (\S+)", block, re.DOTALL)
            slack = re.search(r"(-?[0-9.]+) +slack \(", block)
            if ends and slack and abs(float(slack.group(1)) - worst) < 0.05:
                found = f"{ends.group(1)} to {ends.group(2)}"
                break
        if not found:
            fail(f"{path} gives no {kind} path with the worst slack of {worst} ps")
        row[kind] = (worst, found)
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", required=True, help="LEVEL=report.json")
    parser.add_argument("--flat", action="append", default=[], help="MODE:CORNER=report")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = []
    verdicts = []
    for entry in arguments.signoff:
        level, _, path = entry.partition("=")
        verdict, level_rows = read_signoff(level, path)
        verdicts.append(f"{level} {verdict}")
        rows.extend(level_rows)
    for entry in arguments.flat:
        key, _, path = entry.partition("=")
        mode, _, corner = key.partition(":")
        if mode not in MODES or corner not in FLAT_CORNERS:
            fail(f"unknown flat report {key}")
        rows.append(read_flat(mode, corner, path))

    rule = "=========  =====  ======  =========  ========"
    lines = [rule, "Level      Mode   Corner  Setup/ps   Hold/ps", rule]
    for row in rows:
        lines.append(f"{row['level']:<9}  {row['mode']:<5}  {row['corner']:<6}  "
                     f"{row['setup'][0]:>9.1f}  {row['hold'][0]:>8.1f}")
    lines.append(rule)
    lines.append("")
    lines.append("Worst paths:")
    lines.append("")
    for row in rows:
        for kind in KINDS:
            lines.append(f"- {row['level']} {row['mode']} {row['corner']} {kind}: {row[kind][1]}")

    with open(arguments.output, "w") as output:
        output.write(".. written by flow/scripts/slack_table.py from sign-off's reports "
                     f"({', '.join(verdicts)}) and the own flat timing reports\n\n")
        output.write("\n".join(lines) + "\n")

    thin = [f"{row['level']} {row['mode']} {row['corner']} {kind} {row[kind][0]:.1f} ps"
            for row in rows for kind, limit in (("setup", 20.0), ("hold", 5.0)) if row[kind][0] < limit]
    print(f"slack_table PASS  {len(rows)} rows; under 20 ps setup or 5 ps hold: {', '.join(thin) or 'none'}")


if __name__ == "__main__":
    main()
