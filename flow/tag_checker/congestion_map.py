# ==========================================================================
# congestion_map.py
# Global-route usage map of a level, from its route guides
# ==========================================================================

# Run as: openroad -python -exit congestion_map.py DATABASE GUIDES PICTURE
#
# OpenROAD's routing heat map stays empty in a batch session (GUI-0072), so
# the map is drawn here from the guides that the global route writes. Each
# net adds one track of demand to every gcell that its guides cover on a
# layer. A gcell's usage is the largest ratio over the layers M2 to M7 of
# that demand to the layer's tracks across the gcell, before the router's
# layer adjustment and without blockages. The picture has one pixel a gcell,
# from blue (no demand) through green and yellow to red (75% of the tracks,
# the capacity that the router keeps with its 25% adjustment) and white
# (full); hardened blocks are outlined in grey. The script stops on a guide
# line that it cannot read, on a layer that the database lacks, and on
# guides that miss the die.

import collections
import struct
import sys
import zlib

import numpy
import odb

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
RED_AT = 0.75


def read_guides(path, layers, gcell, columns, rows):
    """Demand per layer and gcell, each net counted once a gcell, and the number of nets read"""
    demand = {name: numpy.zeros((rows, columns), dtype=numpy.int32) for name in layers}
    nets = 0
    covered = set()

    def add_net():
        for name, row, column in covered:
            demand[name][row, column] += 1
        covered.clear()

    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words or words == ["("]:
                continue
            if words == [")"]:
                add_net()
                nets += 1
                continue
            if len(words) == 1:
                continue
            if len(words) != 5:
                sys.exit(f"congestion_map: {path}:{number}: cannot read '{line.strip()}'")
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            name = words[4]
            if name not in demand:
                if name in ("M1", "M8", "M9"):
                    continue
                sys.exit(f"congestion_map: {path}:{number}: unknown layer {name}")
            c0, c1 = x0 // gcell, max(x0 // gcell + 1, -(-x1 // gcell))
            r0, r1 = y0 // gcell, max(y0 // gcell + 1, -(-y1 // gcell))
            if c0 < 0 or r0 < 0 or c1 > columns or r1 > rows:
                sys.exit(f"congestion_map: {path}:{number}: guide outside the die")
            covered.update((name, row, column) for row in range(r0, r1) for column in range(c0, c1))
    if covered:
        sys.exit(f"congestion_map: {path} ends inside a net")
    if nets == 0:
        sys.exit(f"congestion_map: {path} holds no net")
    return demand, nets


def colour(usage):
    """RGB rows for usage ratios: blue, green, yellow, red, white"""
    stops = numpy.array([0.0, RED_AT / 3, 2 * RED_AT / 3, RED_AT, 1.0])
    colours = numpy.array([[20, 30, 120], [30, 160, 60], [230, 220, 40], [220, 30, 30], [255, 255, 255]])
    clipped = numpy.clip(usage, 0.0, 1.0)
    rgb = numpy.stack([numpy.interp(clipped, stops, colours[:, channel]) for channel in range(3)], axis=-1)
    return rgb.astype(numpy.uint8)


def write_png(path, rgb):
    """An 8-bit RGB PNG, top row first"""
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_map.py DATABASE GUIDES PICTURE")
    database, guides, picture = sys.argv[1:]
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        sys.exit(f"congestion_map: cannot read {database}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        sys.exit("congestion_map: the die does not start at the origin")

    # The gcell is read from the guides' grid: the commonest of the
    # rectangles' widths and heights (a rectangle spans one gcell across its
    # layer's direction; those at the die's edges are narrower).
    sizes = collections.Counter()
    with open(guides) as file:
        for line in file:
            words = line.split()
            if len(words) == 5:
                sizes[int(words[2]) - int(words[0])] += 1
                sizes[int(words[3]) - int(words[1])] += 1
    if not sizes:
        sys.exit(f"congestion_map: no guide rectangle in {guides}")
    gcell = sizes.most_common(1)[0][0]
    if gcell <= 0:
        sys.exit(f"congestion_map: guides of no size in {guides}")
    columns = -(-die.xMax() // gcell)
    rows = -(-die.yMax() // gcell)

    demand, nets = read_guides(guides, LAYERS, gcell, columns, rows)
    usage = numpy.zeros((rows, columns))
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            sys.exit(f"congestion_map: the database has no layer {name}")
        tracks = gcell / layer.getPitch()
        usage = numpy.maximum(usage, demand[name] / tracks)
        print(f"congestion_map: {name} {layer.getDirection()}, {tracks:.1f} tracks a gcell, "
              f"largest demand {demand[name].max()}, gcells at or over {RED_AT:.0%}: "
              f"{int((demand[name] / tracks >= RED_AT).sum())}")

    rgb = colour(usage)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            c0, c1 = box.xMin() // gcell, min(columns - 1, box.xMax() // gcell)
            r0, r1 = box.yMin() // gcell, min(rows - 1, box.yMax() // gcell)
            rgb[r0:r1 + 1, [c0, c1]] = 160
            rgb[[r0, r1], c0:c1 + 1] = 160
    write_png(picture, rgb[::-1])
    print(f"congestion_map: {nets} nets, {columns} x {rows} gcells of {gcell / block.getDbUnitsPerMicron():.2f} um, "
          f"largest usage {usage.max():.2f}, mean {usage.mean():.3f}; wrote {picture}")


main()
