# ==========================================================================
# layout_rule_faults.py
# Partition database with one fault per manufacturability rule
# ==========================================================================

# Runs in `openroad -python` on a good partition database. The rule report
# must find each fault below in the copy that it writes.

import argparse
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "layout"))

from layout_db import master_classes, open_block

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--tracks-script", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design, tech, block = open_block(arguments.db)
m6 = tech.findLayer("M6")
core = block.getCoreArea()
design.evalTclString(f"source {{{arguments.tracks_script}}}")
reserved = [int(value) for value in design.evalTclString("reserved_track_positions M6").split()]
middle = reserved[len(reserved) // 2]


def routed_net(name, x_start, x_end, y, width):
    """A new net with one M6 wire of the given width along y"""
    net = odb.dbNet_create(block, name)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    if width == m6.getWidth():
        encoder.newPath(m6, "ROUTED")
    else:
        rule = odb.dbTechNonDefaultRule_create(tech, f"{name}_rule")
        layer_rule = odb.dbTechLayerRule_create(rule, m6)
        layer_rule.setWidth(width)
        layer_rule.setSpacing(m6.getSpacing())
        encoder.newPath(m6, "ROUTED", layer_rule)
    encoder.addPoint(x_start, y)
    encoder.addPoint(x_end, y)
    encoder.end()
    return net


# Reserved track: a minimum-width wire along the middle reserved track
x_west = core.xMin() + (core.dx() // 3)
routed_net("fault_reserved_track", x_west, x_west + 2000, middle, m6.getWidth())
print(f"fault: M6 wire on the reserved track at y = {middle}")

# Wide wire: 0.048 um wide, centred between two reserved tracks so that it
# keeps its spacing to both, and a minimum-width wire 0.040 um past its end
y_wide = middle + (reserved[1] - reserved[0]) // 2
x_wide = core.xMin() + (2 * core.dx() // 3)
routed_net("fault_wide_wire", x_wide, x_wide + 1000, y_wide, 48)
gap = 40 + 24 + m6.getWidth() // 2
routed_net("fault_wide_neighbour", x_wide + 1000 + gap, x_wide + 2000 + gap, y_wide, m6.getWidth())
print(f"fault: 0.048 um M6 wire at y = {y_wide} with a wire 0.040 um past its east end")

# Padding: a padded cell moved east against the next logic cell in its row
classes = master_classes(block)
rows = {}
for inst in block.getInsts():
    kind = classes[inst.getMaster().getName()]
    if inst.isPlaced() and kind.in_rows and not kind.physical and inst.getPlacementStatus() != "FIRM":
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), inst))
moved = None
for row_y in sorted(rows):
    entries = sorted(rows[row_y], key=lambda entry: entry[0])
    for (xl, xh, inst), (next_xl, _, neighbour) in zip(entries, entries[1:]):
        if classes[inst.getMaster().getName()].padded and next_xl - xh >= 54:
            location = inst.getLocation()
            inst.setLocation(location[0] + next_xl - xh, location[1])
            moved = (inst.getName(), neighbour.getName())
            break
    if moved:
        break
if moved is None:
    raise SystemExit("no padded cell with room to move")
print(f"fault: {moved[0]} moved against {moved[1]}")

design.writeDb(arguments.out)
