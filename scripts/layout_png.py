# Layout picture by unit
#
# Run as: openroad -python -exit scripts/layout_png.py DATABASE PICTURE [WIDTH]

import struct
import sys
import zlib

import numpy
import odb

UNIT_COLOURS = {
    "u_rx": (230, 159, 0),
    "u_unpack": (86, 180, 233),
    "u_energy": (0, 158, 115),
    "u_stage": (240, 228, 66),
    "u_widthsel": (0, 114, 178),
    "u_bfp": (213, 94, 0),
    "u_packer": (204, 121, 167),
    "u_regs": (120, 120, 120),
    "u_qmgr": (240, 228, 66),
    "u_framer": (204, 121, 167),
    "u_axis": (213, 94, 0),
    "u_ctab": (0, 158, 115),
    "u_apb": (86, 180, 233),
    "u_rate": (0, 114, 178),
}
MACRO_COLOUR = (60, 60, 60)
OTHER_COLOUR = (175, 175, 175)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    first = name.split("/")[0].split(".")[0]
    for unit, colour in UNIT_COLOURS.items():
        if first.startswith(unit):
            return colour
    return OTHER_COLOUR


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def canvas(database, width):
    """A database's block, its die and a blank picture of the die, width pixels wide."""
    store = odb.dbDatabase.create()
    odb.read_db(store, database)
    block = store.getChip().getBlock()
    die = block.getDieArea()
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
    return store, block, die, scale, pixels


def main():
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

    # Read the database
    store, block, die, scale, pixels = canvas(database, width)
    height = pixels.shape[0]

    # Paint standard cells first, then macros over them
    instances = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock())
    for inst in instances:
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
        bottom = int((box.yMin() - die.yMin()) * scale)
        top = max(bottom + 1, int((box.yMax() - die.yMin()) * scale))
        master = inst.getMaster()
        if master.isBlock():
            pixels[height - top:height - bottom, left:right] = MACRO_COLOUR
            pixels[height - top + 1:height - bottom - 1, left + 1:right - 1] = (110, 110, 110)
        elif master.getType() in ("CORE", "CORE_FEEDTHRU", "BLOCK") or not master.isFiller():
            if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            pixels[height - top:height - bottom, left:right] = colour_of(inst.getName())

    # Outline the die
    pixels[0, :] = (0, 0, 0)
    pixels[-1, :] = (0, 0, 0)
    pixels[:, 0] = (0, 0, 0)
    pixels[:, -1] = (0, 0, 0)
    write_png(picture, pixels)
    print(f"Picture: {picture}, {width} x {height} pixels, {len(instances)} instances")


if __name__ == "__main__":
    main()
