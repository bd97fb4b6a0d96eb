# ============================================================================
# layout_picture.py : small PNG of a database's cells, coloured by unit
# ============================================================================
# openroad -no_init -python -exit scripts/layout_picture.py DATABASE OUT.png [WIDTH]
#
# Draws every cell of DATABASE as a filled box, coloured by the unit that its
# instance name gives: lane registers (u_datapath.g_lane) yellow, the rest of
# the datapath blue, the control group (u_control, u_lmap_mem*, u_leaf_mem*)
# green, the periphery (u_west, u_east, u_ring, u_registers, ports) magenta,
# SRAMs white and cells without a unit name grey. Fillers, taps and decaps
# are not drawn, nor are wires. Writes the PNG with the standard library
# (zlib) and NumPy alone.

import struct
import sys
import zlib

import numpy as np
import odb

COLOURS = {
    "lane": (230, 200, 40),
    "datapath": (60, 110, 220),
    "control": (60, 180, 80),
    "periphery": (200, 60, 200),
    "macro": (255, 255, 255),
    "other": (140, 140, 140),
}
BACKGROUND = (20, 20, 28)
SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def unit(name, master):
    if master.isBlock():
        return "macro"
    if name.startswith("u_datapath.g_lane"):
        return "lane"
    if name.startswith("u_datapath."):
        return "datapath"
    for prefix in ("u_control.", "u_lmap_mem", "u_leaf_mem"):
        if name.startswith(prefix):
            return "control"
    for prefix in ("u_west.", "u_east.", "u_ring.", "u_registers.", "input", "output"):
        if name.startswith(prefix):
            return "periphery"
    return "other"


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py DATABASE OUT.png [WIDTH]")
    database, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 720
    db = odb.read_db(odb.dbDatabase.create(), database)
    if db is None:
        sys.exit("layout_picture: cannot read %s" % database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = int(round(die.dy() * scale))
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = BACKGROUND
    counts = {}
    # SRAMs first, so that cells in their halos stay visible
    insts = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
    for inst in insts:
        master = inst.getMaster()
        if master.getName().startswith(SKIPPED):
            continue
        kind = unit(inst.getName(), master)
        counts[kind] = counts.get(kind, 0) + 1
        box = inst.getBBox()
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = int((box.yMin() - die.yMin()) * scale)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
        image[height - y1:height - y0, x0:x1] = COLOURS[kind]
    write_png(out, image)
    print("layout_picture: %s, %d x %d px, %s" % (
        out, width, height, ", ".join("%s %d" % (k, counts[k]) for k in sorted(counts))))


main()
