# ==========================================================================
# layout_db.py
# Database reading shared by the layout sessions
# ==========================================================================

import json
import re
import sys

import odb
from openroad import Design, Tech

SUPPLY_TYPES = {"POWER", "GROUND"}
REGISTER_MASTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")


# The database lives as long as its Tech object, so both are kept here.
_sessions = []


def open_block(path):
    tech = Tech()
    design = Design(tech)
    _sessions.append((tech, design))
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"{path} holds no block")
    return design, tech.getDB().getTech(), block


def write_json(path, content):
    with open(path, "w") as stream:
        json.dump(content, stream, indent=1)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def point_text(block, x, y):
    return f"({microns(block, x):.3f}, {microns(block, y):.3f})"


def box_text(block, box):
    return f"{point_text(block, box[0], box[1])} to {point_text(block, box[2], box[3])} um"


# --------------------------------------------------------------------------
# Masters
# --------------------------------------------------------------------------

class MasterClass:
    """Pin counts and kind of one master, as the rules and figures see it."""

    def __init__(self, master):
        self.name = master.getName()
        self.is_block = master.isBlock()
        self.in_rows = master.getType().startswith("CORE")
        pin_types = [mterm.getSigType() for mterm in master.getMTerms()]
        self.signal_pins = sum(1 for kind in pin_types if kind not in SUPPLY_TYPES and kind != "CLOCK")
        # Fill, decap and tap cells carry supply pins only.
        self.physical = self.in_rows and all(kind in SUPPLY_TYPES for kind in pin_types)
        self.padded = self.in_rows and self.signal_pins >= 5
        self.register = bool(REGISTER_MASTER.match(self.name))
        self.buffer = bool(BUFFER_MASTER.match(self.name))
        self.clock_gate = bool(CLOCK_GATE_MASTER.match(self.name))
        match = re.search(r"_75t_([A-Z]+)$", self.name)
        self.threshold = {"R": "RVT", "L": "LVT", "SL": "SLVT"}.get(match.group(1)) if match else None


def master_classes(block):
    classes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in classes:
            classes[master.getName()] = MasterClass(master)
    return classes


def clock_port_nets(block, ports):
    """The nets of the named clock ports"""
    nets = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"no clock port {port} with a net")
        nets.append(bterm.getNet())
    return nets


# --------------------------------------------------------------------------
# Shapes on routing layers
# --------------------------------------------------------------------------

class Shape:
    """One rectangle on a routing layer and what it belongs to."""

    __slots__ = ("xl", "yl", "xh", "yh", "kind", "net", "inst")

    def __init__(self, xl, yl, xh, yh, kind, net=None, inst=None):
        self.xl, self.yl, self.xh, self.yh = xl, yl, xh, yh
        self.kind = kind
        self.net = net
        self.inst = inst

    @property
    def width(self):
        return min(self.xh - self.xl, self.yh - self.yl)

    def owner(self):
        if self.kind in ("instance pin", "obstruction"):
            return f"{self.kind} of {self.inst}" + (f" ({self.net})" if self.net else "")
        return f"{self.kind} of {self.net}" if self.net else self.kind


def via_boxes(via, layer_names, cache):
    """Routing-layer boxes of a tech or block via, relative to its origin"""
    key = (via.getName(), isinstance(via, odb.dbTechVia))
    if key not in cache:
        cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in via.getBoxes()
                      if box.getTechLayer() is not None and box.getTechLayer().getName() in layer_names]
    return cache[key]


def add_via(shapes, via, origin, kind, net, layer_names, cache):
    x, y = origin
    for layer_name, xl, yl, xh, yh in via_boxes(via, layer_names, cache):
        shapes[layer_name].append(Shape(x + xl, y + yl, x + xh, y + yh, kind, net))


def transformed(transform, xl, yl, xh, yh):
    low = odb.Point(xl, yl)
    high = odb.Point(xh, yh)
    transform.apply(low)
    transform.apply(high)
    return (min(low.getX(), high.getX()), min(low.getY(), high.getY()),
            max(low.getX(), high.getX()), max(low.getY(), high.getY()))


# Opcodes of odb's wire encoding (dbWireCodec.h)
RECT_OPCODE = 14
OPCODE_MASK = 0x1F


def add_patches(shapes, wire, net):
    """Patches that the router adds to a wire, which dbWirePathItr leaves out"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    patches = None
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder gives no offsets in Python, so they are read from
            # the raw entries: the opcode and three operands, in order.
            if patches is None:
                patches = [tuple(wire.getData(index + step) for step in range(4))
                           for index in range(wire.length())
                           if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE]
            layer_name = decoder.getLayer().getName()
            xl, yl, xh, yh = patches[count]
            count += 1
            if layer_name in shapes:
                shapes[layer_name].append(Shape(point[0] + min(xl, xh), point[1] + min(yl, yh),
                                                point[0] + max(xl, xh), point[1] + max(yl, yh), "patch", net))


def add_net_wire(shapes, net, cache):
    """Wires, vias and patches of one routed net on the layers that shapes holds"""
    wire = net.getWire()
    if wire is None:
        return
    name = net.getName()
    layer_names = set(shapes)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                add_via(shapes, via, shape.getViaXY(), "via", name, layer_names, cache)
            elif shape.getTechLayer().getName() in shapes:
                shapes[shape.getTechLayer().getName()].append(
                    Shape(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "wire", name))
    add_patches(shapes, wire, name)


def layer_shapes(block, layer_names):
    """Every wire, via, special wire, pin, fill and instance shape on the layers"""
    shapes = {name: [] for name in layer_names}
    cache = {}

    for net in block.getNets():
        name = net.getName()
        add_net_wire(shapes, net, cache)

        # Special wires
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    add_via(shapes, via, box.getViaXY(), "special via", name, layer_names, cache)
                elif box.getTechLayer().getName() in shapes:
                    shapes[box.getTechLayer().getName()].append(
                        Shape(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "special wire", name))

    # Block pins
    for bterm in block.getBTerms():
        net = bterm.getNet().getName() if bterm.getNet() else bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    add_via(shapes, via, box.getViaXY(), f"pin {bterm.getName()}", net, layer_names, cache)
                elif box.getTechLayer().getName() in shapes:
                    shapes[box.getTechLayer().getName()].append(
                        Shape(box.xMin(), box.yMin(), box.xMax(), box.yMax(), f"pin {bterm.getName()}", net))

    # Metal fill
    for fill in block.getFills():
        layer_name = fill.getTechLayer().getName()
        if layer_name in shapes:
            rect = fill.getRect()
            shapes[layer_name].append(Shape(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), "fill"))

    # Pins and obstructions of the masters, placed. Standard cells have none
    # on these layers, so only masters with such shapes are walked.
    master_shapes = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_shapes:
            found = []
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    for box in mpin.getGeometry():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getName() in shapes:
                            found.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                          mterm.getName()))
            for box in master.getObstructions():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in shapes:
                    found.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), None))
            master_shapes[master.getName()] = found
        found = master_shapes[master.getName()]
        if not found or not inst.isPlaced():
            continue
        transform = inst.getTransform()
        for layer_name, xl, yl, xh, yh, mterm_name in found:
            box = transformed(transform, xl, yl, xh, yh)
            if mterm_name is None:
                shapes[layer_name].append(Shape(*box, "obstruction", None, inst.getName()))
            else:
                iterm = inst.findITerm(mterm_name)
                net = iterm.getNet().getName() if iterm is not None and iterm.getNet() else None
                shapes[layer_name].append(Shape(*box, "instance pin", net, inst.getName()))
    return shapes


def main_guard(function):
    """Runs a session's main and turns a Python error into exit status 2."""
    try:
        function()
    except SystemExit:
        raise
    except Exception as error:
        print(f"session error: {type(error).__name__}: {error}", file=sys.stderr)
        raise SystemExit(2)
