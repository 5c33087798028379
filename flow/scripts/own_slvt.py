#!/usr/bin/env python3
# ============================================================================
# own_slvt.py  SLVT share of the cells of one routed level
# ============================================================================

import argparse
import sys

from own_layout import SLVT_CELL, Cells, Layout, finish, read_sizes, run

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--block", nargs="*", default=[])
parser.add_argument("--limit", type=float, default=35.0)
parser.add_argument("--spare-prefix", required=True)
arguments = parser.parse_args()


# The spares are LVT and are left out of the count, which keeps them from
# diluting the share of the logic.
def check():
    layout = Layout(arguments.definition)
    cells = Cells(layout, read_sizes(arguments.lef), arguments.block, arguments.spare_prefix)
    slvt = [cell for cell in cells.logic if SLVT_CELL.search(cell[1])]
    spares = [cell for cell in cells.spares if SLVT_CELL.search(cell[1])]
    share = 100.0 * len(slvt) / len(cells.logic)
    return finish(arguments.name, share <= arguments.limit,
                  f"{layout.design} SLVT {share:.2f}% of logic cells without spares ({len(slvt)} of "
                  f"{len(cells.logic)}, {len(cells.spares)} spare cells left out, {len(spares)} of them SLVT), "
                  f"limit {arguments.limit:.0f}%")


sys.exit(run(arguments.name, check))
