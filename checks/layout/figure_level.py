# ==========================================================================
# figure_level.py
# Cell counts, thresholds, utilization and channels of one level
# ==========================================================================

# Runs in `openroad -python` and writes JSON for layout_figures.py.

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_db import clock_port_nets, main_guard, master_classes, microns, open_block, write_json

# Instance names that the flow gives to the buffers it inserts
HOLD_PREFIXES = ("hold",)


def clock_tree(block, clock_ports):
    """Buffers, inverters and clock gates in the fan-out of the clock ports"""
    classes = master_classes(block)
    found = set()
    nets = clock_port_nets(block, clock_ports)
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            kind = classes[inst.getMaster().getName()]
            if not (kind.buffer or kind.clock_gate):
                continue
            found.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--partition-master")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design, tech, block = open_block(arguments.db)
    classes = master_classes(block)
    clock_cells = clock_tree(block, arguments.clock)

    counts = collections.Counter()
    thresholds = collections.Counter()
    areas = collections.Counter()
    partitions = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = classes[master.getName()]
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if not inst.isPlaced():
            counts["unplaced"] += 1
            continue
        if kind.is_block:
            areas["macros"] += area
            if master.getName() == arguments.partition_master:
                box = inst.getBBox()
                partitions.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))
            else:
                counts["macros"] += 1
            continue
        if kind.physical:
            group = "taps" if master.getType() == "CORE_WELLTAP" else "fill and decap"
            counts[group] += 1
            areas[group] += area
            continue
        name = inst.getName()
        if kind.register:
            group = "flops"
        elif kind.clock_gate:
            group = "clock gates"
        elif name in clock_cells:
            group = "clock buffers"
        elif kind.buffer and name.startswith(HOLD_PREFIXES):
            group = "hold buffers"
        elif kind.buffer and not name.startswith("_"):
            # Synthesis names its cells _N_; every other buffer came from the flow.
            group = "repair buffers"
        else:
            group = "logic"
        counts[group] += 1
        areas["cells"] += area
        thresholds[kind.threshold or "other"] += 1

    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())

    # Channels between neighbouring partitions in the row, west to east
    channels = []
    partitions.sort()
    for west, east in zip(partitions, partitions[1:]):
        if west[1] < east[3] and east[1] < west[3]:
            channels.append({"between": [west[4], east[4]], "width_um": microns(block, east[0] - west[2])})

    write_json(arguments.out, {
        "level": arguments.level, "db": arguments.db, "block": block.getName(),
        "counts": dict(counts), "thresholds": dict(thresholds),
        "cell_area_um2": areas["cells"], "tap_area_um2": areas["taps"], "macro_area_um2": areas["macros"],
        "core_area_um2": core_area, "partitions": [entry[4] for entry in partitions], "channels": channels})


main_guard(main)
