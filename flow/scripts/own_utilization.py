#!/usr/bin/env python3
# ============================================================================
# own_utilization.py  routed utilization by the plan's definitions
# ============================================================================

import argparse
import sys

from own_layout import Cells, CheckError, Layout, finish, read_sizes, run

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------
# The plan sets 62% in the partition and 56% flat at the top, and a routed
# figure is reported against them. A level fails only outside 50 to 70%.
# Below 50% the outline is larger than the die cost allows. Above 70% the
# rows leave too little free site for the router's pin access on M1 and M2
# and for buffers of a repair after routing; the partition routed without a
# violation at 65%. The targets and the lower bound count the logic without
# spares. The upper bound counts the spares too, since they take sites and
# pins on M1 like any other cell.
LOWER_BOUND = 50.0
UPPER_BOUND = 70.0
ROW_HEIGHT  = 0.27

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--def", dest="definition", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--plan", type=float, required=True)
parser.add_argument("--partition-def", help="routed partition, counted flat once for each instance")
parser.add_argument("--partition", default="snap_lane")
parser.add_argument("--spare-prefix", required=True)
arguments = parser.parse_args()


# Standard-cell area leaves out fill, decap and tap cells. The top's figure
# counts the design flat: its own cells, each partition's cells and the bank
# macros, over the top's core. Spares of both levels are summed apart.
def check():
    sizes = read_sizes(arguments.lef)
    layout = Layout(arguments.definition)
    cells = Cells(layout, sizes, [arguments.partition], arguments.spare_prefix)
    core = layout.core_area(ROW_HEIGHT)
    area = cells.area()
    spares = cells.area(cells.spares)
    parts = f"{area:.1f} um2 of cells"
    if arguments.partition_def:
        if not cells.blocks:
            raise CheckError(f"{arguments.definition}: no instance of {arguments.partition}")
        partition = Cells(Layout(arguments.partition_def), sizes, spare_prefix=arguments.spare_prefix)
        macros = sum(macro[2] for macro in cells.macros)
        area += len(cells.blocks) * partition.area() + macros
        spares += len(cells.blocks) * partition.area(partition.spares)
        parts = (f"{cells.area():.1f} top + {len(cells.blocks)} x {partition.area():.1f} partition "
                 f"+ {macros:.1f} macros")
    elif cells.blocks or cells.macros:
        raise CheckError(f"{arguments.definition}: macros or partitions in a level counted alone")
    utilization = 100.0 * area / core
    with_spares = 100.0 * (area + spares) / core
    return finish(arguments.name, LOWER_BOUND <= utilization and with_spares <= UPPER_BOUND,
                  f"{layout.design} utilization {utilization:.1f}% without spares ({parts} over {core:.1f} um2 "
                  f"of core), {with_spares:.1f}% with {spares:.1f} um2 of spares, plan {arguments.plan:.0f}%, "
                  f"bounds {LOWER_BOUND:.0f}% without spares to {UPPER_BOUND:.0f}% with them")


sys.exit(run(arguments.name, check))
