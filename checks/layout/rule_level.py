# ==========================================================================
# rule_level.py
# Manufacturability rule exceptions of one level
# ==========================================================================

# Runs in `openroad -python`. Writes the counts and the first exceptions of
# each rule as JSON for rule_report.py.

import argparse
import bisect
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from layout_db import (add_net_wire, box_text, clock_port_nets, layer_shapes, main_guard, master_classes, microns,
                       open_block, point_text, transformed, write_json)

# Wide-wire rule of M6 and M7, in um
WIDE_WIDTH = 0.032
WIDE_SPACING = 0.072
WIDE_LAYERS = ("M6", "M7")

EXAMPLES = 5
INDEX_CELL = 1000

# Clock nets above the leaf drivers run on two layers at double spacing.
# Pin access is exempt: the stack of vias from a cell pin on M1 up to the
# first clock layer, with its landing pads and the router's short jogs,
# lies within this distance of the pin that it serves. Wire below the two
# layers further out, and any wire above them, is an exception.
PIN_ACCESS = 0.2
TREE_MASTER = ("BUF", "INV", "CKINV", "HB")


class Row:
    """Count and first exceptions of one rule on one layer"""

    def __init__(self, rule, layer):
        self.rule = rule
        self.layer = layer
        self.checked = 0
        self.exceptions = 0
        self.examples = []
        self.notes = []
        self.listed = []

    def add(self, text):
        self.exceptions += 1
        if len(self.examples) < EXAMPLES:
            self.examples.append(text)

    def content(self):
        return {"rule": self.rule, "layer": self.layer, "checked": self.checked,
                "exceptions": self.exceptions, "examples": self.examples, "notes": self.notes,
                "listed": self.listed}


def box(shape):
    return (shape.xl, shape.yl, shape.xh, shape.yh)


def distance(first, second):
    dx = max(0, second.xl - first.xh, first.xl - second.xh)
    dy = max(0, second.yl - first.yh, first.yl - second.yh)
    return math.hypot(dx, dy)


def overlaps(first, second):
    return first.xl < second.xh and second.xl < first.xh and first.yl < second.yh and second.yl < first.yh


# --------------------------------------------------------------------------
# Reserved tracks
# --------------------------------------------------------------------------

class TrackSet:
    """Reserved tracks of one layer over one area: centre lines across it"""

    def __init__(self, horizontal, positions, half_width, along_low, along_high, name):
        self.horizontal = horizontal
        self.positions = sorted(positions)
        self.half_width = half_width
        self.along_low = along_low
        self.along_high = along_high
        self.name = name

    def nearest(self, shape, spacing):
        """The worst track near the shape: (overlap, gap, position) or None"""
        if self.horizontal:
            low, high, along_low, along_high = shape.yl, shape.yh, shape.xl, shape.xh
        else:
            low, high, along_low, along_high = shape.xl, shape.xh, shape.yl, shape.yh
        along_gap = max(0, self.along_low - along_high, along_low - self.along_high)
        if along_gap >= spacing:
            return None
        reach = self.half_width + spacing
        worst = None
        index = bisect.bisect_left(self.positions, low - reach)
        while index < len(self.positions) and self.positions[index] < high + reach:
            position = self.positions[index]
            cross_gap = max(low - (position + self.half_width), (position - self.half_width) - high)
            covered = cross_gap < 0 and along_low < self.along_high and self.along_low < along_high
            gap = math.hypot(max(0, cross_gap), along_gap)
            if covered or gap < spacing:
                found = (covered, gap, position)
                if worst is None or (found[0], -found[1]) > (worst[0], -worst[1]):
                    worst = found
            index += 1
        return worst


def check_tracks(block, layer, shapes, track_sets, wide_width, wide_spacing, on_row, near_row, skip_inst=()):
    """Counts shapes on a reserved track, and shapes nearer to one than their spacing"""
    spacing = layer.getSpacing()
    axis = "y" if track_sets[0].horizontal else "x"
    for shape in shapes:
        # An obstruction is not metal, and a partition's own pins are judged in its own run.
        if shape.kind == "obstruction" or shape.inst in skip_inst:
            continue
        on_row.checked += 1
        near_row.checked += 1
        needed = wide_spacing if shape.width > wide_width else spacing
        for track_set in track_sets:
            found = track_set.nearest(shape, needed)
            if found is None:
                continue
            covered, gap, position = found
            where = f"{shape.owner()} at {box_text(block, box(shape))}"
            if covered:
                on_row.add(f"{where} covers the {track_set.name} track at {axis} = {microns(block, position):.3f} um")
            else:
                near_row.add(f"{where} is {microns(block, gap):.3f} um from the {track_set.name} track at "
                             f"{axis} = {microns(block, position):.3f} um, under {microns(block, needed):.3f} um")
            break


def own_tracks(design, block, layer, tracks_script):
    design.evalTclString(f"source {{{tracks_script}}}")
    positions = [int(value) for value in design.evalTclString(f"reserved_track_positions {layer.getName()}").split()]
    if not positions:
        raise SystemExit(f"no reserved {layer.getName()} track found")
    die = block.getDieArea()
    horizontal = layer.getDirection() == "HORIZONTAL"
    along = (die.xMin(), die.xMax()) if horizontal else (die.yMin(), die.yMax())
    return TrackSet(horizontal, positions, layer.getWidth() // 2, *along, "reserved")


def partition_tracks(block, saved, master_name):
    """The partition's reserved tracks, as its run saved them, over each of its instances"""
    sets = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name or not inst.isPlaced():
            continue
        transform = inst.getTransform()
        half = saved["half_width"]
        positions = []
        for position in saved["positions"]:
            if saved["horizontal"]:
                band = (0, position - half, saved["width"], position + half)
            else:
                band = (position - half, 0, position + half, saved["height"])
            xl, yl, xh, yh = transformed(transform, *band)
            horizontal = (xh - xl) > (yh - yl)
            positions.append((yl + yh) // 2 if horizontal else (xl + xh) // 2)
        along = (xl, xh) if horizontal else (yl, yh)
        sets.append(TrackSet(horizontal, positions, half, *along, f"{inst.getName()} reserved"))
    return sets


# --------------------------------------------------------------------------
# Wide wires
# --------------------------------------------------------------------------

def check_wide(block, shapes, wide_width, wide_spacing, row):
    """Counts pairs of a wide shape and another shape closer than the wide spacing"""
    wide = [index for index, shape in enumerate(shapes) if shape.kind != "obstruction" and shape.width > wide_width]
    row.checked = len(wide)
    if not wide:
        return
    grid = {}
    for index, shape in enumerate(shapes):
        for column in range(shape.xl // INDEX_CELL, shape.xh // INDEX_CELL + 1):
            for line in range(shape.yl // INDEX_CELL, shape.yh // INDEX_CELL + 1):
                grid.setdefault((column, line), []).append(index)
    pairs = set()
    for index in wide:
        shape = shapes[index]
        candidates = set()
        for column in range((shape.xl - wide_spacing) // INDEX_CELL, (shape.xh + wide_spacing) // INDEX_CELL + 1):
            for line in range((shape.yl - wide_spacing) // INDEX_CELL, (shape.yh + wide_spacing) // INDEX_CELL + 1):
                candidates.update(grid.get((column, line), ()))
        for other_index in sorted(candidates):
            other = shapes[other_index]
            if other_index == index or (shape.net is not None and other.net == shape.net):
                continue
            if shape.inst is not None and other.inst == shape.inst:
                continue
            gap = distance(shape, other)
            if gap >= wide_spacing:
                continue
            pair = (min(index, other_index), max(index, other_index))
            if pair in pairs:
                continue
            pairs.add(pair)
            state = "overlaps" if overlaps(shape, other) else f"is {microns(block, gap):.3f} um from"
            row.add(f"{shape.owner()} ({microns(block, shape.width):.3f} um wide) at {box_text(block, box(shape))} "
                    f"{state} {other.owner()} at {box_text(block, box(other))}")


# --------------------------------------------------------------------------
# Padding
# --------------------------------------------------------------------------

def check_padding(block, classes, row):
    """Logic cells nearer than one site beside a padded cell, in the same row"""
    sites = {}
    for placement_row in block.getRows():
        site = placement_row.getSite()
        if site.getClass() == "PAD":
            continue
        sites[placement_row.getOrigin()[1]] = (site.getWidth(), site.getHeight())
    if not sites:
        raise SystemExit("the block has no placement rows")
    row_ys = sorted(sites)
    site_width = min(width for width, _ in sites.values())

    rows = {}
    blocks = []
    widest = 0
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        kind = classes[inst.getMaster().getName()]
        bbox = inst.getBBox()
        entry = (bbox.xMin(), bbox.xMax(), inst.getName(), kind, bbox.yMin())
        if kind.is_block or not kind.in_rows:
            blocks.append(entry + (bbox.yMax(),))
            continue
        widest = max(widest, bbox.xMax() - bbox.xMin())
        first = bisect.bisect_left(row_ys, bbox.yMin())
        last = bisect.bisect_left(row_ys, bbox.yMax())
        for row_y in row_ys[first:last]:
            rows.setdefault(row_y, []).append(entry)

    padded = 0
    filled_sides = 0
    pairs = set()
    for row_y, entries in rows.items():
        entries.sort(key=lambda entry: entry[0])
        starts = [entry[0] for entry in entries]
        for entry in entries:
            xl, xh, name, kind, y = entry
            if not kind.padded:
                continue
            padded += 1
            low = bisect.bisect_left(starts, xl - widest - site_width)
            high = bisect.bisect_left(starts, xh + site_width)
            for other in entries[low:high]:
                if other is entry:
                    continue
                gap = max(other[0] - xh, xl - other[1])
                if gap >= site_width:
                    continue
                if other[3].physical:
                    filled_sides += 1
                    continue
                pair = tuple(sorted((name, other[2])))
                if pair in pairs:
                    continue
                pairs.add(pair)
                side = "east" if other[0] >= xh else "west" if other[1] <= xl else "over"
                state = "overlaps it" if gap < 0 else f"{microns(block, gap):.3f} um to the {side}"
                row.add(f"{name} ({kind.name}) at {point_text(block, xl, y)} um: {other[2]} ({other[3].name}) "
                        f"{state}, under one site ({microns(block, site_width):.3f} um)")
            for block_entry in blocks:
                bxl, bxh, bname, _, byl, byh = block_entry
                if byl < y + sites[row_y][1] and y < byh and bxl < xh + site_width and xl - site_width < bxh:
                    row.add(f"{name} ({kind.name}) at {point_text(block, xl, y)} um lies within one site of {bname}")
    row.checked = padded
    row.notes.append(f"{filled_sides} sides of padded cells have a fill, decap or tap cell in the site beside them "
                     f"(allowed)")



# --------------------------------------------------------------------------
# Clock nets above the leaf drivers
# --------------------------------------------------------------------------

def tree_cell(iterm):
    """A buffer, an inverter or a clock gate's clock pin whose output drives at
    least one pin: a cell that drives more clock. The tree builder's dummy
    loads, whose outputs drive nothing, leave their net a leaf net."""
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    if master.startswith("ICG"):
        if iterm.getSigType() != "CLOCK":
            return False
    elif not master.startswith(TREE_MASTER):
        return False
    for output in inst.getITerms():
        net = output.getNet()
        if output.getIoType() != "OUTPUT" or net is None:
            continue
        if len(net.getBTerms()) or any(load.getIoType() == "INPUT" for load in net.getITerms()):
            return True
    return False


def clock_trunk(block, ports):
    """Clock nets, walked from the ports through buffers, inverters and clock
    gates, that feed at least one such cell: the nets above the leaf drivers.
    Returns them with the number of them that also feed sinks."""
    pending = clock_port_nets(block, ports)
    seen = set()
    trunk = []
    mixed = 0
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        tree_loads = 0
        other_loads = 0
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT" or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if not tree_cell(iterm):
                other_loads += 1
                continue
            tree_loads += 1
            for output in iterm.getInst().getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    pending.append(output.getNet())
        if tree_loads:
            trunk.append(net)
            mixed += other_loads > 0
    return trunk, mixed


def pin_windows(block, net, reach):
    """Boxes around the net's instance and block pins within which wire is pin access"""
    windows = []
    for iterm in net.getITerms():
        box = iterm.getBBox()
        windows.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            windows.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    return windows


REACH_BUCKETS = ("up to 0.5 um", "up to 1 um", "up to 2 um", "up to 5 um", "over 5 um")


def bucket(distance):
    for limit, name in zip((0.5, 1, 2, 5), REACH_BUCKETS):
        if distance <= limit:
            return name
    return REACH_BUCKETS[-1]


def reach_beyond(shape, windows, reach):
    """How far the shape's furthest corner lies from the nearest pin (windows less their reach)"""
    best = None
    for xl, yl, xh, yh in windows:
        xl, yl, xh, yh = xl + reach, yl + reach, xh - reach, yh - reach
        dx = max(0, xl - shape.xl, shape.xh - xh)
        dy = max(0, yl - shape.yl, shape.yh - yh)
        far = math.hypot(dx, dy)
        best = far if best is None else min(best, far)
    return best if best is not None else float("inf")


def inside(shape, windows):
    return any(shape.xl >= xl and shape.yl >= yl and shape.xh <= xh and shape.yh <= yh
               for xl, yl, xh, yh in windows)


def check_clock(block, tech, ports, clock_layers, shapes, layer_row, spacing_row):
    """Clock nets above the leaf drivers with wire off the clock layers, or
    nearer than double spacing to another net on them"""
    trunk, mixed = clock_trunk(block, ports)
    if not trunk:
        raise SystemExit(f"no clock net above a leaf driver from {', '.join(ports)}")
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    reach = round(PIN_ACCESS * block.getDbUnitsPerMicron())
    double = {name: 2 * tech.findLayer(name).getSpacing() for name in clock_layers}

    # Other shapes on the clock layers, indexed by area
    grids = {}
    for name in clock_layers:
        grid = {}
        for index, shape in enumerate(shapes[name]):
            for column in range(shape.xl // INDEX_CELL, shape.xh // INDEX_CELL + 1):
                for line in range(shape.yl // INDEX_CELL, shape.yh // INDEX_CELL + 1):
                    grid.setdefault((column, line), []).append(index)
        grids[name] = grid

    exempt = 0
    wireless = []
    reach_of = {name: 0 for name in REACH_BUCKETS}
    for net in sorted(trunk, key=lambda net: net.getName()):
        name = net.getName()
        layer_row.checked += 1
        spacing_row.checked += 1
        if net.getWire() is None:
            wireless.append(name)
            continue
        own = {layer: [] for layer in routing}
        add_net_wire(own, net, {})
        windows = pin_windows(block, net, reach)

        # Layers
        off = {}
        first = None
        for layer, layer_shapes_of_net in own.items():
            if layer in clock_layers:
                continue
            for shape in layer_shapes_of_net:
                if inside(shape, windows):
                    exempt += 1
                    continue
                off[layer] = off.get(layer, 0) + 1
                reach_of[bucket(microns(block, reach_beyond(shape, windows, reach)))] += 1
                if first is None:
                    first = f"{shape.kind} on {layer} at {box_text(block, box(shape))}"
        if off:
            counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(off.items()))
            text = f"{name}: {sum(off.values())} shapes off {'/'.join(clock_layers)} ({counts}); first {first}"
            layer_row.add(text)
            layer_row.listed.append(text)

        # Spacing on the clock layers
        near = 0
        worst = None
        for layer in clock_layers:
            needed = double[layer]
            for shape in own[layer]:
                if inside(shape, windows):
                    continue
                candidates = set()
                for column in range((shape.xl - needed) // INDEX_CELL, (shape.xh + needed) // INDEX_CELL + 1):
                    for line in range((shape.yl - needed) // INDEX_CELL, (shape.yh + needed) // INDEX_CELL + 1):
                        candidates.update(grids[layer].get((column, line), ()))
                for index in candidates:
                    other = shapes[layer][index]
                    if other.net == name:
                        continue
                    gap = distance(shape, other)
                    if gap >= needed:
                        continue
                    near += 1
                    if worst is None or gap < worst[0]:
                        worst = (gap, f"{shape.kind} on {layer} at {box_text(block, box(shape))} is "
                                      f"{microns(block, gap):.3f} um from {other.owner()} at "
                                      f"{box_text(block, box(other))}, under {microns(block, needed):.3f} um")
        if near:
            text = f"{name}: {near} pairs under double spacing; nearest {worst[1]}"
            spacing_row.add(text)
            spacing_row.listed.append(text)

    for row in (layer_row, spacing_row):
        if wireless:
            row.exceptions += len(wireless)
            row.examples[:0] = [f"{name} has no routed wire" for name in wireless[:EXAMPLES]]
            row.listed += [f"{name} has no routed wire" for name in wireless]
        row.notes.append(f"{len(trunk)} clock nets above the leaf drivers from {', '.join(ports)}, "
                         f"{mixed} of them also feed sinks")
    layer_row.notes.append(f"{exempt} shapes below the clock layers within {PIN_ACCESS} um of a pin of their "
                           f"net, exempt as pin access")
    layer_row.notes.append("shapes off the clock layers by their furthest reach from a pin of their net: " +
                           ", ".join(f"{name} {count}" for name, count in reach_of.items()))
    spacing_row.notes.append("double spacing: " + ", ".join(f"{layer} {microns(block, value):.3f} um"
                                                            for layer, value in double.items()))

# --------------------------------------------------------------------------
# Session
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--reserved-layer", required=True)
    parser.add_argument("--wide-layers", default=",".join(WIDE_LAYERS))
    parser.add_argument("--tracks-script", required=True)
    parser.add_argument("--save-tracks")
    parser.add_argument("--partition-tracks")
    parser.add_argument("--partition-master")
    parser.add_argument("--clock-ports", required=True)
    parser.add_argument("--clock-layers", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    design, tech, block = open_block(arguments.db)
    units = block.getDbUnitsPerMicron()
    wide_width = round(WIDE_WIDTH * units)
    wide_spacing = round(WIDE_SPACING * units)
    classes = master_classes(block)

    reserved_layer = tech.findLayer(arguments.reserved_layer)
    wide_layers = [name for name in arguments.wide_layers.split(",") if name]
    saved = None
    if arguments.partition_tracks:
        with open(arguments.partition_tracks) as stream:
            saved = json.load(stream)
    clock_layers = [name for name in arguments.clock_layers.split(",") if name]
    layer_names = sorted({arguments.reserved_layer, *wide_layers, *clock_layers} |
                         ({saved["layer"]} if saved else set()))
    for name in layer_names:
        if tech.findLayer(name) is None:
            raise SystemExit(f"no layer {name} in the technology")
    shapes = layer_shapes(block, layer_names)
    rows = []

    # Own reserved tracks
    track_set = own_tracks(design, block, reserved_layer, arguments.tracks_script)
    on_row = Row("reserved tracks", arguments.reserved_layer)
    near_row = Row("reserved track spacing", arguments.reserved_layer)
    check_tracks(block, reserved_layer, shapes[arguments.reserved_layer], [track_set], wide_width, wide_spacing,
                 on_row, near_row)
    on_row.notes.append(f"{len(track_set.positions)} reserved tracks")
    rows += [on_row, near_row]
    if arguments.save_tracks:
        die = block.getDieArea()
        write_json(arguments.save_tracks, {
            "layer": arguments.reserved_layer, "horizontal": track_set.horizontal,
            "half_width": track_set.half_width, "width": die.dx(), "height": die.dy(),
            "positions": [position - (die.yMin() if track_set.horizontal else die.xMin())
                          for position in track_set.positions]})

    # The partitions' reserved tracks, seen from the level above
    if saved:
        layer = tech.findLayer(saved["layer"])
        track_sets = partition_tracks(block, saved, arguments.partition_master)
        if not track_sets:
            raise SystemExit(f"no placed instance of {arguments.partition_master}")
        label = f"{saved['layer']} over {arguments.partition_master}"
        on_row = Row("reserved tracks", label)
        near_row = Row("reserved track spacing", label)
        names = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == arguments.partition_master}
        check_tracks(block, layer, shapes[saved["layer"]], track_sets, wide_width, wide_spacing,
                     on_row, near_row, skip_inst=names)
        on_row.notes.append(f"{len(saved['positions'])} reserved tracks in each of {len(track_sets)} instances")
        rows += [on_row, near_row]

    # Wide wires
    for name in wide_layers:
        row = Row("wide wire spacing", name)
        check_wide(block, shapes[name], wide_width, wide_spacing, row)
        row.notes.append(f"{len(shapes[name])} shapes on the layer")
        rows.append(row)

    # Clock nets above the leaf drivers
    layer_row = Row("clock-net layers", ",".join(clock_layers))
    spacing_row = Row("clock-net double spacing", ",".join(clock_layers))
    check_clock(block, tech, arguments.clock_ports.split(","), clock_layers, shapes, layer_row, spacing_row)
    rows += [layer_row, spacing_row]

    # Padding
    row = Row("padding", "rows")
    check_padding(block, classes, row)
    rows.append(row)

    # Signal nets with two or more pins, and those of them with routed wires
    signal_nets = 0
    routed_nets = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        signal_nets += 1
        routed_nets += net.getWire() is not None

    write_json(arguments.out, {"level": arguments.level, "db": arguments.db, "block": block.getName(),
                               "signal_nets": signal_nets, "routed_nets": routed_nets,
                               "rows": [row.content() for row in rows]})


if __name__ == "__main__":
    main_guard(main)
