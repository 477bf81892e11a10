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

from layout_db import add_net_wire, master_classes, open_block
from rule_level import clock_trunk

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--tracks-script", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--names", required=True, help="file for the names of the faulted clock nets")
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

# Clock nets above the leaf drivers. Layers: one net's wire replaced by a
# run on M3 far from its pins. Spacing: a foreign M5 wire beside another
# net's longest M5 wire at single spacing.
m3 = tech.findLayer("M3")
m5 = tech.findLayer("M5")
trunk, _ = clock_trunk(block, ["clk"])
trunk.sort(key=lambda net: net.getName())
longest = None
for net in trunk:
    own = {"M5": []}
    add_net_wire(own, net, {})
    for shape in own["M5"]:
        if shape.kind == "wire" and (longest is None or max(shape.xh - shape.xl, shape.yh - shape.yl) >
                                     max(longest[1].xh - longest[1].xl, longest[1].yh - longest[1].yl)):
            longest = (net, shape)
if longest is None:
    raise SystemExit("no clock net above the leaf drivers has an M5 wire")
spaced_net, shape = longest
layer_net = next(net for net in trunk if net.getName() != spaced_net.getName() and net.getWire() is not None)

odb.dbWire_destroy(layer_net.getWire())
wire = odb.dbWire_create(layer_net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m3, "ROUTED")
x_middle = core.xMin() + core.dx() // 2
y_middle = core.yMin() + core.dy() // 2
encoder.addPoint(x_middle, y_middle)
encoder.addPoint(x_middle, y_middle + 3000)
encoder.end()
print(f"fault: {layer_net.getName()} rerouted on M3 at x = {x_middle}")

offset = m5.getWidth() + m5.getSpacing()
neighbour = odb.dbNet_create(block, "fault_clock_neighbour")
wire = odb.dbWire_create(neighbour)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(m5, "ROUTED")
if shape.xh - shape.xl >= shape.yh - shape.yl:
    y = (shape.yl + shape.yh) // 2 + offset
    encoder.addPoint(shape.xl, y)
    encoder.addPoint(shape.xh, y)
else:
    x = (shape.xl + shape.xh) // 2 + offset
    encoder.addPoint(x, shape.yl)
    encoder.addPoint(x, shape.yh)
encoder.end()
print(f"fault: M5 wire at single spacing beside {spaced_net.getName()}")
with open(arguments.names, "w") as stream:
    # The file of the row, and the start of the line that must list the fault
    stream.write(f"layers\t{layer_net.getName()}: 1 shapes off M5/M6 (1 on M3)\n")
    stream.write(f"double_spacing\t{spaced_net.getName()}: \n")

design.writeDb(arguments.out)
