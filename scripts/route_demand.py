#!/usr/bin/env python3

import collections
import struct
import sys
import zlib

import odb


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: openroad -python -exit scripts/route_demand.py DATABASE PICTURE [BIN_UM] [PIXELS_PER_BIN]")
    database, picture = sys.argv[1], sys.argv[2]
    bin_um = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    pixels = int(sys.argv[4]) if len(sys.argv) > 4 else 1

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.xMax() / dbu / bin_um) + 1
    rows = int(die.yMax() / dbu / bin_um) + 1

    # WIRE LENGTH BY BIN
    # Each guide adds its length along the layer's direction to the bins that it crosses.
    demand = {"H": collections.Counter(), "V": collections.Counter()}
    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            guides += 1
            box = guide.getBox()
            x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if guide.getLayer().getDirection() == "HORIZONTAL":
                row = int((y0 + y1) / 2 / bin_um)
                for column in range(int(x0 / bin_um), int(x1 / bin_um) + 1):
                    length = min(x1, (column + 1) * bin_um) - max(x0, column * bin_um)
                    if length > 0:
                        demand["H"][(column, row)] += length
            else:
                column = int((x0 + x1) / 2 / bin_um)
                for row in range(int(y0 / bin_um), int(y1 / bin_um) + 1):
                    length = min(y1, (row + 1) * bin_um) - max(y0, row * bin_um)
                    if length > 0:
                        demand["V"][(column, row)] += length
    if not guides:
        sys.exit(f"{database}: no routing guides")

    # PICTURE
    # Red is horizontal and green vertical wire, each scaled to its 99.5th percentile bin.
    scale = {}
    for direction, bins in demand.items():
        values = sorted(bins.values())
        scale[direction] = values[int(len(values) * 0.995)]
        print(f"{direction}: {len(values)} bins of {bin_um} um, median {values[len(values) // 2]:.0f} um, "
              f"99th percentile {values[int(len(values) * 0.99)]:.0f} um, largest {values[-1]:.0f} um")
    image = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            red = min(255, int(255 * demand["H"][(column, row)] / scale["H"]))
            green = min(255, int(255 * demand["V"][(column, row)] / scale["V"]))
            line += [red, green, 0] * pixels
        image += [line] * pixels
    write_png(picture, columns * pixels, rows * pixels, image)

    for direction, bins in demand.items():
        hottest = ", ".join(f"({column * bin_um:.0f}, {row * bin_um:.0f}) {value:.0f}"
                            for (column, row), value in bins.most_common(8))
        print(f"{direction} hottest bins (x, y um, wire um): {hottest}")


main()
