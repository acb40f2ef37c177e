#!/usr/bin/env python3

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])


# Straps of each supply net on one layer, as (centre, start, end) in um: for vertical straps the centre is in x and
# the span in y, for horizontal ones the other way round
def straps(block, layer, vertical=True):
    units = block.getDbUnitsPerMicron()
    found = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getTechLayer().getName() != layer:
                    continue
                if vertical:
                    strap = ((shape.xMin() + shape.xMax()) / 2 / units, shape.yMin() / units, shape.yMax() / units)
                else:
                    strap = ((shape.yMin() + shape.yMax()) / 2 / units, shape.xMin() / units, shape.xMax() / units)
                found.setdefault(net.getName(), []).append(strap)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer", default="M9", help="the top's supply pin layer, vertical")
    parser.add_argument("--below", default="M8", help="the horizontal strap layer under it")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--output", required=True, help="TOML file with the [power] sources")
    parser.add_argument("top", help="the top's database with its grid")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.top)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_width = die.dx() / units
    die_height = die.dy() / units
    found = straps(block, args.layer)
    if args.power not in found or args.ground not in found:
        sys.exit(f"bumps: no {args.layer} straps of {args.power} and {args.ground}")

    # Columns
    # The straps come in VDD and VSS pairs. A bump column sits over the middle of a pair, so each bump reaches
    # straps of its own rail under it, and the columns are a bump pitch apart. Of the possible column sets the
    # one is taken whose bumps lie wholly over the die (half a pitch from its edges) and most columns.
    power_straps = sorted(found[args.power])
    ground_straps = sorted(found[args.ground])
    pairs = []
    for power in power_straps:
        ground = min(ground_straps, key=lambda strap: abs(strap[0] - power[0]))
        pairs.append(((power[0] + ground[0]) / 2, power, ground))
    margin = args.pitch / 2
    candidates = []
    for start in pairs:
        columns = [pair for pair in pairs
                   if abs(((pair[0] - start[0]) / args.pitch) - round((pair[0] - start[0]) / args.pitch)) < 1e-3
                   and margin <= pair[0] <= die_width - margin]
        candidates.append(columns)
    columns = max(candidates, key=len)

    # Rows
    # Rows are centred on the die height, a bump pitch apart.
    count = int((die_height - 2 * margin) // args.pitch) + 1
    first = (die_height - (count - 1) * args.pitch) / 2
    rows = [first + row * args.pitch for row in range(count)]

    # Bumps
    # VDD and VSS alternate along every row and column. Each bump's pad feeds every M9 strap of its own rail whose
    # middle lies under the pad, where that strap meets the rail's M8 straps under the pad. The grid analysis joins
    # a source only to a node inside its box, and the M9 nodes are at those crossings: with one point at each bump's
    # centre, off the crossings, the top's drop read 3.19% at 1.25 times the virus power where the crossings under
    # the pads read 1.42%.
    below = straps(block, args.below, vertical=False)
    sources = {args.power: [], args.ground: []}
    bumps = {args.power: 0, args.ground: 0}
    for column, (x, _, _) in enumerate(columns):
        for row, y in enumerate(rows):
            net = args.power if (column + row) % 2 == 0 else args.ground
            under = [strap for strap in found[net] if abs(strap[0] - x) <= args.pad / 2]
            if not under:
                sys.exit(f"bumps: no {args.layer} strap of {net} under the pad at x {x:.3f}")
            for strap in under:
                if not strap[1] <= y <= strap[2]:
                    sys.exit(f"bumps: the {net} strap at x {strap[0]:.3f} does not reach y {y:.3f}")
                crossings = sorted({round(centre, 3) for centre, start, end in below.get(net, [])
                                    if abs(centre - y) <= args.pad / 2 and start <= strap[0] <= end})
                if not crossings:
                    sys.exit(f"bumps: no {args.below} strap of {net} under the pad at x {strap[0]:.3f} y {y:.3f}")
                sources[net].extend((strap[0], crossing) for crossing in crossings)
            bumps[net] += 1

    with open(args.output, "w") as handle:
        handle.write(f"# Generated by scripts/bumps.py from the top's grid ({os.path.basename(args.top)}). "
                     "Do not edit: make power-sources writes it again.\n")
        handle.write(f"# Bumps at a {args.pitch:g} um pitch, {len(columns)} columns by {len(rows)} rows, "
                     f"{args.power} and {args.ground} alternating, each fed where the {args.layer} straps of its "
                     f"rail meet its {args.below} straps under a {args.pad:g} um pad.\n")
        handle.write("[power]\n")
        for net in sorted(sources):
            items = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
            handle.write(f"sources.{net} = [{items}]\n")
    print(f"{args.output}: {len(columns)} columns x {len(rows)} rows, "
          + ", ".join(f"{net} {bumps[net]} bumps at {len(points)} points" for net, points in sorted(sources.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
