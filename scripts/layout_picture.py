#!/usr/bin/env python3

import argparse
import os
import struct
import sys
import zlib

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])

BACKGROUND = (20, 20, 28)
CORE = (44, 44, 56)
CELL = (120, 170, 120)
FLOP = (220, 190, 90)
MACRO = (70, 110, 190)
MACRO_EDGE = (170, 200, 255)
PIN = (230, 90, 90)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
    parser.add_argument("database")
    parser.add_argument("output")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    scale = args.width / die.dx()
    width = args.width
    height = max(1, round(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, edge=None):
        x0 = max(0, int((box.xMin() - die.xMin()) * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - die.xMin()) * scale)))
        y0 = max(0, int((die.yMax() - box.yMax()) * scale))
        y1 = min(height, max(y0 + 1, int((die.yMax() - box.yMin()) * scale)))
        for y in range(y0, y1):
            for x in range(x0, x1):
                border = edge and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(edge if border else colour)

    # Core, cells (flops apart), macros and signal pins, in that order
    fill(block.getCoreArea(), CORE)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            continue
        fill(inst.getBBox(), FLOP if master.getName().startswith(("SDF", "DFF")) else CELL)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO, MACRO_EDGE)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                fill(box, PIN)

    write_png(args.output, width, height, pixels)
    print(f"{args.output}: {width} x {height} pixels, {die.dx() / block.getDbUnitsPerMicron():.1f} x "
          f"{die.dy() / block.getDbUnitsPerMicron():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
