#!/usr/bin/env python3
# ============================================================================
# own_hold_buffers.py  hold-buffer area of one routed level
# ============================================================================

import argparse
import sys

from own_layout import HOLD_BUFFER, Cells, Layout, finish, read_sizes, run

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--block", nargs="*", default=[])
parser.add_argument("--limit", type=float, default=8.0)
parser.add_argument("--spare-prefix", required=True)
arguments = parser.parse_args()


# Fill, decap, tap and spare cells are left out of the area, so the share is
# the larger of the readings. A spare hold delay cell serves no path until a
# change uses it, so it is no hold buffer either.
def check():
    layout = Layout(arguments.definition)
    cells = Cells(layout, read_sizes(arguments.lef), arguments.block, arguments.spare_prefix)
    hold = [cell for cell in cells.logic if HOLD_BUFFER.match(cell[0])]
    share = 100.0 * cells.area(hold) / cells.area()
    return finish(arguments.name, share < arguments.limit,
                  f"{layout.design} hold buffers {share:.2f}% of standard-cell area without spares "
                  f"({len(hold)} cells, {cells.area(hold):.1f} of {cells.area():.1f} um2, "
                  f"{len(cells.spares)} spare cells of {cells.area(cells.spares):.1f} um2 left out), "
                  f"limit under {arguments.limit:.0f}%")


sys.exit(run(arguments.name, check))
