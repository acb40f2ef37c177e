#!/usr/bin/env python3

import argparse
import csv
import os
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
# The sign-off run writes its extraction under the names of its corners
SPEF_NAMES = {"slow": "SS", "fast": "FF"}

# LIMITS
# Clock targets of the specification (Targets), counted from the core clock's pin at the southwest corner
INSERTION_MAX_PS = 595.0
PARTITION_SKEW_MAX_PS = 80.0
HIERARCHY_SKEW_MAX_PS = 100.0
ANNOTATED_MIN_PCT = 99.9
SESSION_TIMEOUT_S = 3600


class Missing(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.failed = 0

    def line(self, text, passed):
        print(f"{text} {'PASS' if passed else 'FAIL'}")
        self.failed += not passed

    def missing(self, text):
        print(f"{text} FAIL")
        self.failed += 1


def flow_setting(level, name):
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    prefix = f"{name}: "
    lines = [line for line in result.stdout.splitlines() if line.startswith(prefix)]
    if result.returncode or not lines or not lines[0][len(prefix):].split():
        raise Missing(f"the flow gives no {name} for {level}")
    return lines[0][len(prefix):]


def run(command, log, env):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                  timeout=SESSION_TIMEOUT_S, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


# PLACED VIEWS
# Before routing, each level's netlist and estimated parasitics are written from its placed database.
def placed_views(out, stage, threads):
    views = {}
    for level in ("ipte_part", "ipte"):
        database = ROOT / "build" / level / f"{stage}.odb"
        if not database.is_file():
            raise Missing(f"no database {database}")
        folder = out / "views" / level
        env = dict(os.environ, VIEWS_ODB=str(database), VIEWS_OUT=str(folder),
                   PLATFORM_DIR=str(FLOW_HOME / "platforms/asap7"),
                   SLOW_LIB_FILES=flow_setting(level, "SLOW_LIB_FILES"),
                   FAST_LIB_FILES=flow_setting(level, "FAST_LIB_FILES"))
        folder.mkdir(parents=True, exist_ok=True)
        status = run(["openroad", "-no_init", "-exit", "-threads", str(threads), str(ROOT / "scripts/flat_views.tcl")],
                     folder / "views.log", env)
        if status != 0:
            raise Missing(f"views of {database} not written ({status}, see {folder / 'views.log'})")
        views[level] = folder
    return views


def check_views(views):
    for level, folder in views.items():
        for name in ["layout/final.v"] + [f"parasitics/{SPEF_NAMES[corner]}.spef" for corner in CORNERS]:
            if not (folder / name).is_file():
                raise Missing(f"no {name} in the views of {level} ({folder})")


# ONE SESSION FOR EACH MODE AND CORNER
def session(mode, corner, views, out, libraries, clocks, skip_spef):
    folder = out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    summary = folder / "summary.txt"
    summary.unlink(missing_ok=True)
    env = dict(os.environ, FLAT_PART=str(views["ipte_part"]), FLAT_TOP=str(views["ipte"]), FLAT_CORNER=corner, FLAT_SPEF=SPEF_NAMES[corner],
               FLAT_MODE=mode, FLAT_OUT=str(folder), FLAT_LIBS=libraries[corner], FLAT_CLOCKS=clocks,
               FLAT_SDC=str(ROOT / f"flow/ipte/{mode}.sdc"), FLAT_SKIP_SPEF=" ".join(skip_spef))
    started = time.time()
    status = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/flat_timing.tcl")],
                 out / f"{mode}_{corner}.log", env)
    return mode, corner, status, time.time() - started


def read_summary(path):
    figures = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            name, _, value = line.partition(" ")
            figures[name] = value
    return figures


def number(figures, name, where):
    if name not in figures:
        raise Missing(f"{where}: no figure {name}")
    try:
        return float(figures[name])
    except ValueError:
        raise Missing(f"{where}: figure {name} is '{figures[name]}'")


# JUDGEMENT
def judge_parasitics(verdicts, where, folder, figures):
    report = folder / "unannotated.txt"
    if not report.is_file():
        raise Missing(f"{where}: no parasitic annotation report")
    # Drivers with no or only part of their parasitics, listed by name under the report's two headings
    unannotated = defaultdict(set)
    for line in report.read_text().splitlines():
        if line.startswith(" "):
            name = line.split()[0]
            unannotated[name.split("/")[0] if name.startswith("u_part_") else "top"].add(name)
    groups = ["top"] + [f"u_part_{index}" for index in range(int(number(figures, "copies", where)))]
    shares = {}
    for group in groups:
        drivers = number(figures, f"drivers_{group}", where)
        if drivers <= 0:
            raise Missing(f"{where}: no drivers in {group}")
        shares[group] = max(0.0, 100.0 * (1.0 - len(unannotated[group]) / drivers))
    worst = min(groups, key=lambda group: shares[group])
    verdicts.line(f"{where} parasitics: {shares[worst]:.2f}% of drivers annotated in {worst}, the worst of top and "
                  f"{len(groups) - 1} copies (at least {ANNOTATED_MIN_PCT}%)", shares[worst] >= ANNOTATED_MIN_PCT)


def judge_slack(verdicts, where, figures):
    for check in ("setup", "hold"):
        wns = number(figures, f"{check}_wns_ps", where)
        tns = number(figures, f"{check}_tns_ps", where)
        verdicts.line(f"{where} {check}: WNS {wns:.1f} ps, TNS {tns:.1f} ps (WNS at least 0)", wns >= 0)
        crossing = figures.get(f"crossing_{check}_wns_ps")
        if crossing is None:
            raise Missing(f"{where}: no figure crossing_{check}_wns_ps")
        if crossing == "none":
            verdicts.missing(f"{where} {check} across a partition edge: no path found")
        else:
            value = float(crossing)
            verdicts.line(f"{where} {check} across a partition edge: worst slack {value:.1f} ps (at least 0)", value >= 0)


def judge_clocks(verdicts, where, folder, figures, estimated):
    table = folder / "clock_arrivals.tsv"
    if not table.is_file():
        raise Missing(f"{where}: no clock arrival table")
    arrivals = defaultdict(list)
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                arrivals[row["level"]].append((float(row["arrival_ps"]), row["pin"]))
            except (KeyError, TypeError, ValueError):
                raise Missing(f"{where}: unreadable clock arrival row {row}")
    count = sum(len(values) for values in arrivals.values())
    if not count or count != number(figures, "registers", where):
        raise Missing(f"{where}: {count} clock arrivals for {figures.get('registers')} registers")
    copies = [f"u_part_{index}" for index in range(int(number(figures, "copies", where)))]
    for level in ["top"] + copies:
        if not arrivals[level]:
            raise Missing(f"{where}: no core clock register in {level}")
    note = " (unbuffered clock nets, placed estimate)" if estimated else ""
    unclocked = [pin for values in arrivals.values() for arrival, pin in values if abs(arrival) == float("inf")]
    if unclocked:
        verdicts.missing(f"{where} clock: {len(unclocked)} registers not reached by the core clock, e.g. {unclocked[0]}")
        return

    everything = [item for values in arrivals.values() for item in values]
    latest = max(everything)
    verdicts.line(f"{where} insertion: {latest[0]:.1f} ps at {latest[1]}{note} (at most {INSERTION_MAX_PS:.0f} ps)",
                  latest[0] <= INSERTION_MAX_PS)

    spreads = {copy: max(arrivals[copy])[0] - min(arrivals[copy])[0] for copy in copies}
    worst = max(copies, key=lambda copy: spreads[copy])
    verdicts.line(f"{where} skew within a partition: {spreads[worst]:.1f} ps in {worst}, the worst of "
                  f"{len(copies)}{note} (at most {PARTITION_SKEW_MAX_PS:.0f} ps)", spreads[worst] <= PARTITION_SKEW_MAX_PS)

    earliest = min(everything)
    spread = latest[0] - earliest[0]
    verdicts.line(f"{where} skew across the hierarchy: {spread:.1f} ps over {count} registers{note} "
                  f"(at most {HIERARCHY_SKEW_MAX_PS:.0f} ps)", spread <= HIERARCHY_SKEW_MAX_PS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", metavar="STAGE", help="write views from build/LEVEL/STAGE.odb with estimated "
                        "parasitics and ideal clocks, e.g. 3_4_place_detail")
    parser.add_argument("--part", type=Path, default=ROOT / "build/signoff/ipte_part",
                        help="partition views: layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/ipte", help="top views, alike")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/flat")
    parser.add_argument("--skip-spef", action="append", default=[], metavar="COPY",
                        help="leave this copy's parasitics out (negative test)")
    parser.add_argument("--mode", action="append", choices=MODES, help="only this mode (default: every mode)")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="only this corner (default: both)")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    verdicts = Verdicts()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        if args.placed:
            views = placed_views(out, args.placed, args.jobs)
        else:
            views = {"ipte_part": args.part.resolve(), "ipte": args.top.resolve()}
        check_views(views)
        libraries = {"slow": flow_setting("ipte_part", "SLOW_LIB_FILES"),
                     "fast": flow_setting("ipte_part", "FAST_LIB_FILES")}
        clocks = "ideal" if args.placed else "propagated"
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            sessions = [pool.submit(session, mode, corner, views, out, libraries, clocks, args.skip_spef)
                        for mode in args.mode or MODES for corner in args.corner or CORNERS]
            results = [job.result() for job in sessions]
    except Missing as error:
        verdicts.missing(f"flat timing: {error}")
        print(f"FLAT TIMING FAILED: {verdicts.failed} items")
        return 1

    for mode, corner, status, seconds in results:
        where = f"{mode} {corner}"
        folder = out / f"{mode}_{corner}"
        figures = read_summary(folder / "summary.txt")
        print(f"# {where}: sta {seconds / 60:.1f} min, log {out / f'{mode}_{corner}.log'}")
        try:
            if status != 0 or figures.get("complete") != "1":
                raise Missing(f"session ended with {status} before its last figure")
            judge_parasitics(verdicts, where, folder, figures)
            judge_slack(verdicts, where, figures)
            judge_clocks(verdicts, where, folder, figures, args.placed is not None)
        except Missing as error:
            verdicts.missing(f"{where}: {error}")

    print(f"# {time.time() - started:.0f} s in all")
    if verdicts.failed:
        print(f"FLAT TIMING FAILED: {verdicts.failed} items")
        return 1
    print("FLAT TIMING PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
