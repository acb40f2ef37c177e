#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ["AO_{vt}_SS_nldm_211120.lib.gz", "INVBUF_{vt}_SS_nldm_220122.lib.gz", "OA_{vt}_SS_nldm_211120.lib.gz",
              "SIMPLE_{vt}_SS_nldm_211120.lib.gz", "SEQ_{vt}_SS_nldm_220123.lib"]
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/ICGx4_ASAP7_75t_L.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv"]
BENCH = "tb/scan/scan_shift_tb.sv"
VERILATOR_CONFIG = "tb/scan/scan_shift.vlt"
THREADS = 3


class CheckError(Exception):
    pass


def run(command, log, timeout, env=None):
    started = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.time() - started


# CELL MODELS
# Cell functions come from the slow-corner Liberty of the three flavours. Yosys leaves the clock gate out, so
# that one comes from the bench models.
def cell_models(out):
    libs = [LIB_DIR / f"asap7sc7p5t_{group.format(vt=vt)}" for vt in ("LVT", "RVT", "SLVT") for group in LIB_GROUPS]
    missing = [str(lib) for lib in libs if not lib.exists()]
    if missing:
        raise CheckError(f"missing Liberty: {' '.join(missing)}")
    script = out / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {lib}" for lib in libs]
    lines.append(f"write_verilog -noattr {out / 'cells.v'}")
    script.write_text("\n".join(lines) + "\n")
    env = dict(os.environ, TERM="xterm", TMPDIR="/tmp")
    run(["yosys", "-q", "-s", str(script)], out / "cells.log", 300, env)
    return out / "cells.v"


# CHAINS FROM THE DATABASE
def trace(odb, out, cut=None):
    if not odb.exists():
        raise CheckError(f"no database {odb}")
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, SCAN_ODB=str(odb), SCAN_OUT=str(out))
    env.pop("SCAN_CUT", None)
    if cut is not None:
        env["SCAN_CUT"] = str(cut)
    seconds = run(["openroad", "-exit", "-no_init", str(ROOT / "tb/scan/chains.tcl")], out / "openroad.log", 900, env)
    summaries = list(out.glob("*.chains"))
    if len(summaries) != 1:
        raise CheckError(f"no chain summary in {out}")
    design = summaries[0].stem
    chains = {}
    unchained = []
    other = []
    scan_flops = None
    cut_flop = None
    for line in summaries[0].read_text().splitlines():
        fields = line.split()
        match = re.match(r"chain (\d+) flops (\d+) inverters (\d+) through \{(.*)\} status \{(.*)\}$", line)
        if match:
            index, flops, inverters, through, status = match.groups()
            chains[int(index)] = {"flops": int(flops), "inverters": int(inverters),
                                  "through": through.split(), "status": status}
        elif fields[0] == "unchained":
            unchained.append(fields[1])
        elif fields[0] == "other":
            other.append(fields[1:])
        elif fields[0] == "scan_flops":
            scan_flops = int(fields[1])
        elif fields[0] == "cut":
            cut_flop = fields[2] if fields[2] != "none" else None
        else:
            raise CheckError(f"unread line in {summaries[0]}: {line}")
    if scan_flops is None or not chains:
        raise CheckError(f"incomplete chain summary {summaries[0]}")
    netlist = out / f"{design}.v"
    if not netlist.exists():
        raise CheckError(f"no netlist {netlist}")
    return {"design": design, "chains": chains, "unchained": unchained, "other": other,
            "scan_flops": scan_flops, "netlist": netlist, "cut_flop": cut_flop, "seconds": seconds}


# EXPECTED LENGTH AND POLARITY
# A chain through a block takes that block's own chain, so the top's lengths add the partition's.
def expected(level, block):
    result = {}
    for index, chain in level["chains"].items():
        flops = chain["flops"]
        inverters = chain["inverters"]
        status = chain["status"]
        for hop in chain["through"]:
            instance, inner = hop.rsplit(":", 1)
            inner_chain = block["chains"].get(int(inner)) if block else None
            if inner_chain is None:
                status = f"broken: no chain {inner} in {instance}"
                continue
            flops += inner_chain["flops"]
            inverters += inner_chain["inverters"]
            if inner_chain["status"] != "ok":
                status = f"{instance} chain {inner} {inner_chain['status']}"
        result[index] = {"length": flops, "inverting": (flops + inverters) % 2 == 1, "status": status,
                         "through": chain["through"]}
    return result


# SIMULATION
def simulate(netlists, cells, top, chains, out, cycles, seed):
    build = out / "obj"
    if build.exists():
        shutil.rmtree(build)
    sources = [str(ROOT / BENCH)] + [str(path) for path in netlists] + [str(cells)] + [str(ROOT / m) for m in MODELS]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "--top-module", "scan_shift_tb", "--Mdir", str(build), "-o", "scan_shift",
               "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-CFLAGS", "-O1", f"-DSCAN_CHAINS={chains}"]
    # At the top the partition is verilated once as a block of its own. Flattened, its eight copies kept
    # Verilator busy for over 20 minutes.
    if top:
        command += ["-DSCAN_TOP", "--hierarchical", str(ROOT / VERILATOR_CONFIG)]
    build_seconds = run(command + sources, out / "verilator.log", 3600)
    log = out / "shift.txt"
    run_seconds = run([str(build / "scan_shift"), f"+cycles={cycles}", f"+log={log}", f"+seed={seed}",
                       f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], out / "simulation.log", 1800)
    rows = []
    for line in log.read_text().splitlines():
        if not re.fullmatch(rf"[01]{{{chains}}} [01]{{{chains}}}", line):
            raise CheckError(f"unread line in {log}: {line}")
        applied, observed = line.split()
        rows.append((applied[::-1], observed[::-1]))
    if len(rows) != cycles:
        raise CheckError(f"{log} has {len(rows)} cycles of {cycles}")
    return rows, build_seconds, run_seconds


# COMPARISON
# The bit taken at edge k leaves the scan output after edge k + length - 1, inverted once for each flop and inverter.
def compare(rows, index, length, inverting):
    sent = [int(row[0][index]) for row in rows]
    seen = [int(row[1][index]) for row in rows]
    checked = 0
    wrong = 0
    first = None
    for cycle in range(max(length - 1, 0), len(rows)):
        bit = sent[cycle - length + 1] if length > 0 else sent[cycle]
        if inverting:
            bit ^= 1
        checked += 1
        if seen[cycle] != bit:
            wrong += 1
            if first is None:
                first = cycle
    return checked, wrong, first


# Where a chain fails, the length and polarity that fit its output best, as a hint to the cause
def best_fit(rows, index, around):
    sent = [int(row[0][index]) for row in rows]
    seen = [int(row[1][index]) for row in rows]
    best = None
    for length in range(max(1, around - 64), around + 65):
        for inverting in (False, True):
            span = range(length - 1, len(rows))
            if len(span) < 64:
                continue
            errors = sum(seen[c] != (sent[c - length + 1] ^ inverting) for c in span)
            if best is None or errors < best[0]:
                best = (errors, length, inverting, len(span))
    return best


def check_level(label, odb, block_odb, cells, out, cut, seed, pattern):
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    results = []
    block = None
    netlists = []
    if block_odb is not None:
        block = trace(block_odb, out / "block")
        netlists.append(block["netlist"])
    level = trace(odb, out / "level", cut)
    netlists.insert(0, level["netlist"])
    chains = expected(level, block)
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + max(pattern, 2 * longest)
    print(f"{label}: {len(chains)} chains traced in {level['seconds']:.0f} s, longest {longest} flops")

    rows, build_seconds, run_seconds = simulate(netlists, cells, block_odb is not None, len(chains), out,
                                                cycles, seed)
    print(f"{label}: Verilator build {build_seconds:.0f} s, {cycles} shift cycles in {run_seconds:.0f} s")

    for index in sorted(chains):
        chain = chains[index]
        via = f" through {' '.join(chain['through'])}" if chain["through"] else ""
        polarity = "inverting" if chain["inverting"] else "non-inverting"
        if chain["status"] != "ok":
            results.append((index, False, f"{chain['length']} flops{via}, {chain['status']}"))
            continue
        checked, wrong, first = compare(rows, index, chain["length"], chain["inverting"])
        if wrong == 0 and checked >= pattern:
            results.append((index, True, f"{chain['length']} flops{via}, {polarity}, {checked} bits back in order"))
        else:
            fit = best_fit(rows, index, chain["length"])
            hint = ""
            if fit is not None:
                errors, length, inverting, span = fit
                hint = f"; best fit {length} flops {'inverting' if inverting else 'non-inverting'} with {errors} of {span} wrong"
            results.append((index, False, f"{chain['length']} flops{via}, {polarity}, {wrong} of {checked} bits "
                                          f"wrong, first at cycle {first}{hint}"))

    coverage_ok = not level["unchained"] and (block is None or not block["unchained"])
    covered = level["scan_flops"] - len(level["unchained"])
    coverage = f"{covered} of {level['scan_flops']} scan flops of {level['design']} on a chain"
    if block is not None:
        coverage += f", {block['scan_flops'] - len(block['unchained'])} of {block['scan_flops']} in each {block['design']}"
    if level["other"]:
        coverage += f"; off the chains: {', '.join(name for name, master in level['other'])}"
    return results, (coverage_ok, coverage), level


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a placed or routed database")
    parser.add_argument("--part-odb", type=Path, required=True, help="partition database")
    parser.add_argument("--top-odb", type=Path, help="top database, simulated with the partition's netlist inside")
    parser.add_argument("--levels", default="part,top", help="part, top or both")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--cut", help="LEVEL:CHAIN, feed the chain's middle flop its own D on SI in the netlist "
                                      "copy and expect exactly that chain to fail")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--pattern", type=int, default=1000, help="least number of bits checked at each output")
    args = parser.parse_args()

    levels = [level for level in args.levels.split(",") if level]
    cut_level, cut_chain = (args.cut.split(":") + [None])[:2] if args.cut else (None, None)
    prefix = "scan-shift-negative" if args.cut else "scan-shift"
    failures = 0
    try:
        args.out.mkdir(parents=True, exist_ok=True)
        cells = cell_models(args.out)
        for name in levels:
            if name == "part":
                odb, block_odb, label = args.part_odb, None, "ipte_part"
            elif name == "top":
                if args.top_odb is None:
                    raise CheckError("no --top-odb")
                odb, block_odb, label = args.top_odb, args.part_odb, "ipte"
            else:
                raise CheckError(f"unknown level {name}")
            cut = int(cut_chain) if cut_level == name else None
            if args.cut and cut is None:
                continue
            results, coverage, level = check_level(label, odb, block_odb, cells, args.out / name, cut, args.seed,
                                                   args.pattern)
            if args.cut:
                if level["cut_flop"] is None:
                    raise CheckError(f"chain {cut} of {label} has no flop of its own to cut")
                for index, passed, detail in results:
                    expect_fail = index == cut
                    verdict = passed != expect_fail
                    failures += not verdict
                    state = "fails as it must" if expect_fail and not passed else ("passes" if passed else "fails")
                    what = f" (cut at {level['cut_flop']})" if expect_fail else ""
                    print(f"{'PASS' if verdict else 'FAIL'} {prefix} {label} chain {index}{what}: {state}, {detail}")
            else:
                for index, passed, detail in results:
                    failures += not passed
                    print(f"{'PASS' if passed else 'FAIL'} {prefix} {label} chain {index}: {detail}")
                coverage_ok, detail = coverage
                failures += not coverage_ok
                print(f"{'PASS' if coverage_ok else 'FAIL'} {prefix} {label} coverage: {detail}")
        if args.cut and cut_level not in levels:
            raise CheckError(f"--cut names level {cut_level}, not among {','.join(levels)}")
    except CheckError as error:
        print(f"FAIL {prefix}: cannot run: {error}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
