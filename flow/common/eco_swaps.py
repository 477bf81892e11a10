# ==========================================================================
# eco_swaps.py
# Threshold-voltage swaps of the ECO stage, made on the routed database
# ==========================================================================

# Run as: openroad -python -exit eco_swaps.py DATABASE SWAPS
#
# SWAPS holds one line per cell, "instance old_master new_master", as
# eco.tcl writes it. The database is rewritten in place. Every swap must
# keep the cell's footprint and pins, and no net may lose its wires; the
# script stops otherwise and leaves the database as it was.

import re
import sys

import odb


def unrouted_nets(block):
    """Signal and clock nets with two or more terminals and no wire"""
    count = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) >= 2 and net.getWire() is None:
            count += 1
    return count


def base_name(master):
    # ASAP7 names a cell's threshold in its suffix (_L, _R, _SL).
    return re.sub(r"_(L|R|SL)$", "", master)


def main(database, swaps_file):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    masters = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master

    with open(swaps_file) as handle:
        swaps = [line.split() for line in handle if line.strip()]
    before = unrouted_nets(block)

    for fields in swaps:
        if len(fields) != 3:
            sys.exit(f"eco_swaps: unreadable line: {' '.join(fields)}")
        name, old, new = fields
        inst = block.findInst(name)
        if inst is None:
            sys.exit(f"eco_swaps: no instance {name}")
        if inst.getMaster().getName() != old:
            sys.exit(f"eco_swaps: {name} is {inst.getMaster().getName()}, not {old}")
        if base_name(old) != base_name(new) or new not in masters:
            sys.exit(f"eco_swaps: {name} cannot go from {old} to {new}")
        old_master, new_master = masters[old], masters[new]
        if (old_master.getWidth(), old_master.getHeight()) != (new_master.getWidth(), new_master.getHeight()):
            sys.exit(f"eco_swaps: {old} and {new} differ in size")
        if not inst.swapMaster(new_master):
            sys.exit(f"eco_swaps: the swap of {name} to {new} failed")

    after = unrouted_nets(block)
    if after != before:
        sys.exit(f"eco_swaps: {after} nets without wires after the swaps, {before} before")
    odb.write_db(db, database)
    print(f"eco_swaps: {len(swaps)} cells swapped, {after} nets without wires, database rewritten")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python -exit eco_swaps.py DATABASE SWAPS")
    main(sys.argv[1], sys.argv[2])
