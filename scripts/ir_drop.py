#!/usr/bin/env python3

import argparse
import csv
import gzip
import json
import os
import re
import struct
import subprocess
import sys
import time
import tomllib
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
GRID_TIMEOUT_S = 5400

# LIMITS
# The specification's limits hold at 1.25 times the virus power. Static drop is linear in the load, so the drop
# solved at the virus power is scaled by the same factor.
LOAD_FACTOR = 1.25
TOTAL_MAX_PCT = 3.0
TOP_MAX_PCT = 2.25                       # the top's share, 1.8% at the virus power in its locked limits
PARTITION_MAX_PCT = 0.75                 # the partition's share, 0.6% at the virus power
CLOCK_TOTAL_MAX_PCT = 2.0
CLOCK_TOP_MAX_PCT = 1.5
CLOCK_PARTITION_MAX_PCT = 0.5
ANNOTATED_MIN_PCT = 95.0                 # sign-off's share of pins whose activity comes from the workload

# Sign-off reads M8 and M9 at 0.01 (kilohm per micron of a minimum-width wire), which the platform leaves out.
LAYER_RESISTANCE = {"M8": 0.01, "M9": 0.01}
SOURCE_SIZE_UM = 0.5
NEAREST_FEEDS = 4
HOT_SPOTS = 20
CLOCK_PORTS = ["core_clk", "ring_clk"]


class Missing(Exception):
    pass


def flow_setting(level, name):
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    prefix = f"{name}: "
    lines = [line for line in result.stdout.splitlines() if line.startswith(prefix)]
    if result.returncode or not lines or not lines[0][len(prefix):].split():
        raise Missing(f"the flow gives no {name} for {level}")
    return lines[0][len(prefix):].split()


def supply_voltage(libraries):
    for lib in libraries:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            for line in handle:
                match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", line)
                if match:
                    return float(match.group(1))
    raise Missing("no nom_voltage in the typical Liberty")


def read_sources(path):
    if not path.is_file():
        raise Missing(f"no power sources {path}")
    sources = tomllib.loads(path.read_text()).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            raise Missing(f"{path} gives no sources for {net}")
    return sources


# ONE LEVEL
def solve(level, job, out, threads):
    folder = out / level
    folder.mkdir(parents=True, exist_ok=True)
    job = dict(job, level=level, out=str(folder))
    (folder / "job.json").write_text(json.dumps(job, indent=1) + "\n")
    (folder / "grid.json").unlink(missing_ok=True)
    started = time.time()
    with open(folder / "ir_grid.log", "w") as log:
        try:
            status = subprocess.run(["openroad", "-python", "-exit", "-threads", str(threads),
                                     str(ROOT / "scripts/ir_grid.py"), str(folder / "job.json")],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=GRID_TIMEOUT_S, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            raise Missing(f"{level}: grid analysis timed out, see {folder / 'ir_grid.log'}")
    if status != 0 or not (folder / "grid.json").is_file():
        raise Missing(f"{level}: grid analysis ended with {status}, see {folder / 'ir_grid.log'}")
    print(f"# {level}: grid solved in {(time.time() - started) / 60:.1f} min, {folder / 'ir_grid.log'}")
    return json.loads((folder / "grid.json").read_text()), folder


def instance_drops(folder, net, voltage):
    """Worst drop of each instance in volts, with its place."""
    path = folder / f"{net}_voltage.csv"
    if not path.is_file():
        raise Missing(f"no {path}")
    drops = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            try:
                value = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                raise Missing(f"unreadable row in {path}: {row}")
            drop = voltage - value if net == "VDD" else value
            name = row["Instance"]
            if name not in drops or drop > drops[name][0]:
                drops[name] = (drop, x, y)
    if not drops:
        raise Missing(f"no instance in {path}")
    return drops


def feed_drops(folder, net):
    path = folder / f"{net}_feeds.csv"
    if not path.is_file():
        raise Missing(f"no {path}")
    feeds = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            feeds.setdefault(row["copy"], []).append((float(row["x_um"]), float(row["y_um"]), float(row["drop_v"])))
    if not feeds:
        raise Missing(f"no feed point in {path}")
    return feeds


class Feeds:
    """The top's drop at one copy's feed points, looked up near a place in the partition."""

    def __init__(self, points):
        self.points = points
        self.buckets = {}
        for x, y, drop in points:
            self.buckets.setdefault((int(x // 10), int(y // 10)), []).append((x, y, drop))

    def worst_near(self, x, y):
        # A short list is searched whole, a long one bucket ring by bucket ring.
        near = list(self.points)
        reach = 1
        while len(self.points) > 16 * NEAREST_FEEDS and reach < 1000:
            near = [point for i in range(-reach, reach + 1) for j in range(-reach, reach + 1)
                    for point in self.buckets.get((int(x // 10) + i, int(y // 10) + j), [])]
            if len(near) >= NEAREST_FEEDS:
                break
            reach += 1
        near.sort(key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)
        return max(point[2] for point in near[:NEAREST_FEEDS])


def feed_nodes(folder, net):
    with (folder / f"{net}_feeds.csv").open() as handle:
        return [(float(row["drop_v"]), float(row["node_x_um"]), float(row["node_y_um"])) for row in csv.DictReader(handle)]


def clock_cells(folder):
    path = folder / "clock_cells.txt"
    if not path.is_file():
        raise Missing(f"no {path}")
    return [line.split()[0] for line in path.read_text().splitlines() if line.strip()]


# MAPS
def write_png(path, width, height, pixels):
    rows = b"".join(b"\0" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(share):
    # Blue through green and yellow to red, share from 0 to 1 of the scale
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (30, 40, 160)), (0.33, (40, 170, 90)), (0.66, (235, 210, 50)), (1.0, (220, 40, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def drop_map(path, die, drops, width=900):
    """Worst drop of the points in each pixel, from blue at none to red at the worst of the map."""
    x0, y0, x1, y1 = die
    height = max(1, round(width * (y1 - y0) / (x1 - x0)))
    worst = [0.0] * (width * height)
    for drop, x, y in drops:
        column = min(width - 1, max(0, int((x - x0) / (x1 - x0) * width)))
        row = min(height - 1, max(0, int((y1 - y) / (y1 - y0) * height)))
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                r, c = row + dy, column + dx
                if 0 <= r < height and 0 <= c < width:
                    worst[r * width + c] = max(worst[r * width + c], drop)
    scale = max(worst) or 1.0
    pixels = bytearray()
    for value in worst:
        pixels += bytes((16, 16, 24)) if value <= 0 else bytes(colour(value / scale))
    write_png(path, width, height, pixels)
    return scale


def hot_spots(path, title, drops, voltage, extra=None):
    worst = sorted(drops.items(), key=lambda item: -item[1][0])[:HOT_SPOTS]
    with open(path, "w") as handle:
        handle.write(f"{title}\n")
        handle.write(f"{'instance':60s} {'x_um':>9s} {'y_um':>9s} {'drop_mV':>8s} {'pct':>6s}\n")
        for name, (drop, x, y) in worst:
            scaled = LOAD_FACTOR * drop
            note = f"  {extra[name]}" if extra and name in extra else ""
            handle.write(f"{name:60s} {x:9.3f} {y:9.3f} {1000 * scaled:8.2f} {100 * scaled / voltage:6.3f}{note}\n")


# JUDGEMENT
class Verdicts:
    def __init__(self):
        self.failed = 0

    def activity(self, level, result):
        shares = {}
        for label, power in result["powers"].items():
            match = re.search(r"Annotated (\d+) pin activities", power["read_saif"])
            if not match:
                raise Missing(f"{level}: read_saif gave no count of annotated pins for {label}")
            # Top-level ports count among the annotated pins too, so the share is capped.
            shares[label] = min(100.0, 100.0 * int(match.group(1)) / power["signal_pins"])
        worst = min(shares, key=shares.get)
        passed = shares[worst] >= ANNOTATED_MIN_PCT
        print(f"{level} activity: {shares[worst]:.1f}% of {result['powers'][worst]['signal_pins']} pins annotated "
              f"from the workload ({worst}) (at least {ANNOTATED_MIN_PCT:g}%) {'PASS' if passed else 'FAIL'}")
        self.failed += not passed

    def line(self, text, value_pct, limit_pct):
        passed = value_pct <= limit_pct
        print(f"{text}: {value_pct:.3f}% at {LOAD_FACTOR:g} times the virus power (at most {limit_pct:g}%) "
              f"{'PASS' if passed else 'FAIL'}")
        self.failed += not passed


def judge(verdicts, out, net, voltage, part_folder, top_folder, part, top, copies):
    pct = lambda drop: 100.0 * LOAD_FACTOR * drop / voltage  # noqa: E731
    part_drops = instance_drops(part_folder, net, voltage)
    top_drops = instance_drops(top_folder, net, voltage)
    feeds = feed_drops(top_folder, net)
    if sorted(feeds) != sorted(copies):
        raise Missing(f"feed drops for {sorted(feeds)}, expected {copies}")

    # Each level alone
    name, (drop, _, _) = max(part_drops.items(), key=lambda item: item[1][0])
    verdicts.line(f"{net} partition alone, worst at {name}", pct(drop), PARTITION_MAX_PCT)
    # The top's drop counts at its own cells and at the partitions' feed points, where its loads really are.
    own_cells = {name: value for name, value in top_drops.items() if name not in top["macros"]}
    name, (drop, _, _) = max(own_cells.items(), key=lambda item: item[1][0])
    copy, points = max(feeds.items(), key=lambda item: max(point[2] for point in item[1]))
    landing = max(point[2] for point in points)
    if landing > drop:
        name, drop = f"a feed point of {copy}", landing
    verdicts.line(f"{net} top alone, worst at {name}", pct(drop), TOP_MAX_PCT)

    # Both levels: the partition's drop from its feed points plus the top's drop at the nearest feed points
    total = {}
    for copy in copies:
        lookup = Feeds(feeds[copy])
        for name, (drop, x, y) in part_drops.items():
            above = lookup.worst_near(x, y)
            if f"{copy}/{name}" not in total or drop + above > total[f"{copy}/{name}"][0]:
                total[f"{copy}/{name}"] = (drop + above, drop, above, x, y)
    name, (drop, own, above, _, _) = max(total.items(), key=lambda item: item[1][0])
    verdicts.line(f"{net} both levels, worst at {name} (partition {pct(own):.3f}%, top {pct(above):.3f}%)",
                  pct(drop), TOTAL_MAX_PCT)

    # Clock cells
    part_clock = clock_cells(part_folder)
    top_clock = clock_cells(top_folder)
    if not part_clock or not top_clock:
        raise Missing(f"no clock cell found in the {'partition' if not part_clock else 'top'}")
    unknown = [name for name in part_clock if name not in part_drops] + [name for name in top_clock if name not in top_drops]
    if unknown:
        raise Missing(f"clock cell {unknown[0]} has no voltage")
    name = max(part_clock, key=lambda cell: part_drops[cell][0])
    verdicts.line(f"{net} partition clock cells ({len(part_clock)}), worst at {name}", pct(part_drops[name][0]),
                  CLOCK_PARTITION_MAX_PCT)
    landing = max(((copy, cell, total[f"{copy}/{cell}"][2]) for copy in copies for cell in part_clock),
                  key=lambda item: item[2])
    own = max(top_clock, key=lambda cell: top_drops[cell][0])
    if top_drops[own][0] >= landing[2]:
        verdicts.line(f"{net} top clock cells ({len(top_clock)}) and landings over partition clock cells, worst at "
                      f"{own}", pct(top_drops[own][0]), CLOCK_TOP_MAX_PCT)
    else:
        verdicts.line(f"{net} top clock cells ({len(top_clock)}) and landings over partition clock cells, worst over "
                      f"{landing[0]}/{landing[1]}", pct(landing[2]), CLOCK_TOP_MAX_PCT)
    name = max((f"{copy}/{cell}" for copy in copies for cell in part_clock), key=lambda key: total[key][0])
    drop, own, above, _, _ = total[name]
    verdicts.line(f"{net} partition clock cells with the top's drop, worst at {name} (partition {pct(own):.3f}%, "
                  f"top {pct(above):.3f}%)", pct(drop), CLOCK_TOTAL_MAX_PCT)

    # Maps and hot spots
    # Macros stand as one point each in the voltage files, so the top's map shows its drop at the feed points over
    # the partitions instead.
    landings = feed_nodes(top_folder, net)
    for level, drops, points, result in (("ipte_part", part_drops, [], part), ("ipte", top_drops, landings, top)):
        cells = [value for name, value in drops.items() if name not in result["macros"]]
        scale = drop_map(out / f"{level}_{net}.png", result["die_um"], cells + points)
        hot_spots(out / f"{level}_{net}_hot_spots.txt",
                  f"{level} {net}: {HOT_SPOTS} worst instances, drop at {LOAD_FACTOR:g} times the virus power; map "
                  f"{level}_{net}.png from 0 (blue) to {100 * LOAD_FACTOR * scale / voltage:.3f}% (red)", drops, voltage)
    both = {name: (drop, x, y) for name, (drop, _, _, x, y) in total.items()}
    notes = {name: f"partition {1000 * LOAD_FACTOR * own:.2f} mV, top {1000 * LOAD_FACTOR * above:.2f} mV"
             for name, (_, own, above, _, _) in total.items()}
    hot_spots(out / f"both_{net}_hot_spots.txt",
              f"both levels {net}: {HOT_SPOTS} worst partition instances with the top's drop at their feed points "
              f"(places in the partition)", both, voltage, notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final", help="databases build/LEVEL/STAGE.odb")
    parser.add_argument("--activity", type=Path, default=ROOT / "build/checks/ir/activity",
                        help="folder with window.saif from scripts/ir_activity.py")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/ir")
    parser.add_argument("--part-sources", type=Path, default=ROOT / "signoff/ipte_part_power.toml")
    parser.add_argument("--top-sources", type=Path, default=ROOT / "signoff/ipte_power.toml")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    verdicts = Verdicts()
    started = time.time()
    try:
        saif = args.activity.resolve() / "window.saif"
        window = args.activity.resolve() / "window.txt"
        if not saif.is_file() or not window.is_file():
            raise Missing(f"no workload activity in {args.activity} (scripts/ir_activity.py writes it)")
        window = dict(line.split(" ", 1) for line in window.read_text().splitlines())
        scope = window["scope"]
        if window.get("bench") != "PASS":
            print(f"workload run on the netlists: BENCH {window.get('bench', 'verdict missing')} FAIL")
            verdicts.failed += 1

        limits = tomllib.loads((ROOT / "signoff/ipte_part.limits.toml").read_text())
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        if not macro_mw:
            raise Missing("signoff/ipte_part.limits.toml gives no macro power")
        part_libraries = flow_setting("ipte_part", "TYPICAL_LIB_FILES")
        voltage = supply_voltage(part_libraries)
        part_sources = read_sources(args.part_sources)
        top_sources = read_sources(args.top_sources)
        databases = {level: ROOT / "build" / level / f"{args.stage}.odb" for level in ("ipte_part", "ipte")}
        for database in databases.values():
            if not database.is_file():
                raise Missing(f"no database {database}")
        view = ROOT / "build/ipte_part/ipte_part_typical.lib"
        if not view.is_file():
            raise Missing(f"no {view}")
        copies = [f"u_part_{index}" for index in range(8)]
        common = {"platform": str(FLOW_HOME / "platforms/asap7"), "layer_resistance": LAYER_RESISTANCE,
                  "saif": str(saif), "voltage": voltage, "source_size_um": SOURCE_SIZE_UM, "macro_mw": macro_mw,
                  "clock_ports": CLOCK_PORTS}

        # Partition, solved with the copy that draws most, then the top with each copy's own power
        part, part_folder = solve("ipte_part", dict(
            common, odb=str(databases["ipte_part"]), libraries=part_libraries,
            sdc=str(ROOT / "flow/ipte_part/func.sdc"), scopes={copy: f"{scope}/{copy}" for copy in copies},
            inst_power_w={}, sources=part_sources), out, args.threads)
        extra_w = part["total_w"] - part["cells_w"]
        copy_w = {copy: part["powers"][copy]["total_w"] + extra_w for copy in copies}
        top, top_folder = solve("ipte", dict(
            common, odb=str(databases["ipte"]), libraries=flow_setting("ipte", "TC_NLDM_LIB_FILES") + [str(view)],
            sdc=str(ROOT / "flow/ipte/func.sdc"), scopes={"top": scope}, inst_power_w=copy_w, sources=top_sources,
            copies=copies, feeds=part_sources, feed_layers=["M6", "M7"]), out, args.threads)

        print(f"# power at the virus load: partition {1000 * max(copy_w.values()):.1f} mW ({part['chosen']}), "
              f"top {1000 * top['total_w']:.1f} mW with its {len(copies)} partitions, supply {voltage} V")
        verdicts.activity("ipte_part", part)
        verdicts.activity("ipte", top)
        for net in ("VDD", "VSS"):
            judge(verdicts, out, net, voltage, part_folder, top_folder, part, top, copies)
    except Missing as error:
        print(f"ir: {error} FAIL")
        verdicts.failed += 1

    print(f"# {time.time() - started:.0f} s in all; maps and hot spots in {out}")
    if verdicts.failed:
        print(f"IR DROP FAILED: {verdicts.failed} items")
        return 1
    print("IR DROP PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
