#!/usr/bin/env python3

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])


# Feed points of the partition: every via by which the top's M7 straps land on the partition's M6 straps,
# read from the top's grid over one copy and given in the partition's own coordinates (all copies are R0 at a
# pitch of whole strap pitches, so every copy has the same landings).
def landings(block, instance, layer):
    part = block.findInst(instance)
    if part is None:
        sys.exit(f"feed_points: no instance {instance}")
    if part.getOrient() != "R0":
        sys.exit(f"feed_points: {instance} is {part.getOrient()}, not R0")
    box = part.getBBox()
    units = block.getDbUnitsPerMicron()
    points = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        found = set()
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getTechVia() or shape.getBlockVia()
                if via.getBottomLayer().getName() != layer:
                    continue
                x = (shape.xMin() + shape.xMax()) // 2
                y = (shape.yMin() + shape.yMax()) // 2
                if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                    found.add(((x - box.xMin()) / units, (y - box.yMin()) / units))
        if found:
            points[net.getName()] = sorted(found)
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instance", default="u_part_0")
    parser.add_argument("--layer", default="M6", help="the partition's supply pin layer")
    parser.add_argument("--output", required=True, help="TOML file with the [power] sources")
    parser.add_argument("top", help="the top's database with its grid")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.top)
    points = landings(database.getChip().getBlock(), args.instance, args.layer)
    if not points:
        sys.exit("feed_points: no landings found")

    with open(args.output, "w") as handle:
        handle.write("[power]\n")
        for net, found in sorted(points.items()):
            items = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in found)
            handle.write(f"sources.{net} = [{items}]\n")
    for net, found in sorted(points.items()):
        print(f"{net}: {len(found)} landings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
