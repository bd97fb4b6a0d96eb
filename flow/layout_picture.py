# ==============================================================================
#  layout_picture.py : placement picture coloured by unit
# ==============================================================================
# openroad -python flow/layout_picture.py DATABASE PICTURE.png

import struct
import sys
import zlib

import odb

SCALE = 0.3          # um per pixel

COLOURS = [
    ("lane",       lambda name: ".g_lane[" in name or name.startswith("g_lane["), (255, 220, 40)),
    ("datapath",   lambda name: name.startswith("u_datapath."),                    (70, 160, 255)),
    ("control",    lambda name: name.startswith("u_control."),                     (80, 210, 110)),
    ("periphery",  lambda name: name.split(".")[0] in ("u_west", "u_east", "u_registers", "u_ring",
                                                        "u_reset_sync", "u_ring_reset_sync"),
                                                                                  (230, 90, 200)),
]
OTHER = (150, 150, 150)
MACRO = (235, 235, 235)
BACKGROUND = (30, 30, 36)
CORE = (48, 48, 56)


def colour_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return MACRO
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
        return None
    name = inst.getName().replace("\\", "")
    for _, test, colour in COLOURS:
        if test(name):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(database, picture):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int((die.xMax() - die.xMin()) / dbu / SCALE) + 1
    height = int((die.yMax() - die.yMin()) / dbu / SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) / dbu / SCALE)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / dbu / SCALE))
        y0 = int((box.yMin() - die.yMin()) / dbu / SCALE)
        y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / dbu / SCALE))
        for y in range(max(0, y0), min(height, y1)):
            row = (height - 1 - y) * width
            for x in range(max(0, x0), min(width, x1)):
                pixels[3 * (row + x):3 * (row + x) + 3] = bytes(colour)

    fill(block.getCoreArea(), CORE)

    # Macros first, then cells, lanes last so they stay visible
    insts = [inst for inst in block.getInsts() if inst.isPlaced()]
    order = {MACRO: 0, OTHER: 1}
    painted = [(inst, colour_of(inst)) for inst in insts]
    painted = [(inst, colour) for inst, colour in painted if colour is not None]
    painted.sort(key=lambda item: order.get(item[1], 3 if item[1] == COLOURS[0][2] else 2))
    for inst, colour in painted:
        fill(inst.getBBox(), colour)

    write_png(picture, width, height, pixels)
    print(f"layout_picture: {len(painted)} instances, {width} x {height} pixels, {picture}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
