# ==========================================================================
# layout_figure_faults.py
# Bad partition and top databases for the figures
# ==========================================================================

# Runs in `openroad -python` and writes a bad copy of a good database.

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "layout"))

from layout_db import master_classes, open_block

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--slvt", action="store_true")
parser.add_argument("--channel", metavar="MASTER")
arguments = parser.parse_args()

design, tech, block = open_block(arguments.db)
database = block.getDb()

if arguments.slvt:
    classes = master_classes(block)
    cells = [inst for inst in block.getInsts()
             if not classes[inst.getMaster().getName()].physical and classes[inst.getMaster().getName()].in_rows]
    swapped = 0
    for inst in cells:
        if swapped >= 0.3 * len(cells):
            break
        name = inst.getMaster().getName()
        if name.endswith(("_R", "_L")):
            twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
            if twin is not None and inst.swapMaster(twin):
                swapped += 1
    if swapped < 0.3 * len(cells):
        raise SystemExit(f"only {swapped} of {len(cells)} cells have an SLVT twin")
    print(f"fault: {swapped} of {len(cells)} cells swapped to SLVT")

if arguments.channel:
    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() == arguments.channel]
    if not partitions:
        raise SystemExit(f"no instance of {arguments.channel}")
    east = max(partitions, key=lambda inst: inst.getBBox().xMin())
    status = east.getPlacementStatus()
    location = east.getLocation()
    east.setPlacementStatus("PLACED")
    east.setLocation(location[0] + 4 * block.getDbUnitsPerMicron(), location[1])
    east.setPlacementStatus(status)
    print(f"fault: {east.getName()} moved 4 um east")

design.writeDb(arguments.out)
