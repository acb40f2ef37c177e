#!/usr/bin/env python3

import argparse
import os
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import TARGETS, utilisation  # noqa: E402
from stage import read_settings  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["ipte_part", "ipte"]
SLVT_MAX_PCT = 32.0                      # the specification's SLVT share, each level and the whole
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL")


class Missing(Exception):
    pass


def open_block(path):
    if not path.is_file():
        raise Missing(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Missing(f"no block in {path}")
    return chip.getBlock()


# Logic cells: neither macros, nor taps and fill, nor cells without a signal pin (decap)
def logic_cells(block):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL:
            continue
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            continue
        cells.append(inst)
    return cells


def unplaced(block):
    return [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final", help="database of each level, build/LEVEL/STAGE.odb")
    parser.add_argument("--database", nargs=2, action="append", default=[], metavar=("LEVEL", "ODB"),
                        help="another database for a level")
    args = parser.parse_args()

    databases = {level: ROOT / "build" / level / f"{args.stage}.odb" for level in LEVELS}
    for level, path in args.database:
        if level not in databases:
            parser.error(f"unknown level {level}")
        databases[level] = Path(path)

    failed = 0
    counts = {}
    copies = 0

    def line(text, passed):
        nonlocal failed
        print(f"{text} {'PASS' if passed else 'FAIL'}")
        failed += not passed

    for level in LEVELS:
        try:
            settings = read_settings(ROOT / "flow" / level / "config.mk")
            if "PLACED_UTILISATION_MAX" not in settings:
                raise Missing(f"flow/{level}/config.mk sets no PLACED_UTILISATION_MAX")
            block = open_block(databases[level])
            loose = unplaced(block)
            if loose:
                raise Missing(f"{len(loose)} instances of {databases[level]} are not placed, e.g. {loose[0]}")
            cells = logic_cells(block)
            if not cells:
                raise Missing(f"no logic cells in {databases[level]}")
        except Missing as error:
            line(f"{level}: {error}", False)
            continue

        if level == "ipte":
            copies = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "ipte_part")

        # UTILISATION
        # Counted as the floorplan check counts it: the partition's cells and SRAMs over its core, and the top's
        # cells over the core that the partitions leave.
        of = TARGETS[level]["utilisation_of"]
        share = utilisation(block, of)
        limit = float(settings["PLACED_UTILISATION_MAX"])
        area = "the core" if of == "core" else "the core outside the partitions"
        line(f"{level} utilisation: {share:.1f}% of {area} (at most {limit:.0f}%, {databases[level].name})",
             share <= limit)

        # SLVT SHARE
        slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
        counts[level] = (slvt, len(cells))
        share = 100.0 * slvt / len(cells)
        line(f"{level} SLVT: {share:.1f}% of {len(cells)} cells ({slvt}) (at most {SLVT_MAX_PCT:.0f}%)",
             share <= SLVT_MAX_PCT)

    if len(counts) == len(LEVELS) and copies:
        slvt = copies * counts["ipte_part"][0] + counts["ipte"][0]
        total = copies * counts["ipte_part"][1] + counts["ipte"][1]
        share = 100.0 * slvt / total
        line(f"whole SLVT: {share:.1f}% of {total} cells, {copies} partitions and the top "
             f"(at most {SLVT_MAX_PCT:.0f}%)", share <= SLVT_MAX_PCT)
    else:
        line("whole SLVT: a level could not be read, or the top holds no partition", False)

    if failed:
        print(f"TARGETS FAILED: {failed} items")
        return 1
    print("TARGETS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
