#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WANTED = ("msgs_per_kcycle", "virus_stall_cycles", "virus_accept_gap_cycles")


def arguments():
    parser = argparse.ArgumentParser(description="Workload run of the bench for a list of seeds and one LINES_PER_CORE")
    parser.add_argument("--lines", type=int, help="LINES_PER_CORE of the copy (default: the package's)")
    parser.add_argument("--seeds", default="none", help="comma-separated seeds, 'none' for a run without +seed")
    parser.add_argument("--out", type=Path, help="build folder (default: build/workload_rate/lines_N)")
    parser.add_argument("--test", default="workload", help="bench run; other runs print every FIGURE they give")
    parser.add_argument("--tables", action="store_true",
                        help="give each seed its own virus configuration and image (gen_cases.py --virus-tables SEED)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each run")
    return parser.parse_args()


# SCRATCH COPY
# The package is edited in a copy of the sources, and the cases are made again there, because the bench refuses
# cases made for another LINES_PER_CORE.
def scratch_copy(tree, lines):
    if tree.exists():
        shutil.rmtree(tree)
    for name in ("rtl", "tb", "tests", "model", "designs"):
        shutil.copytree(ROOT / name, tree / name, ignore=shutil.ignore_patterns("__pycache__"))
    package = tree / "rtl" / "ipte_pkg.sv"
    text = package.read_text()
    pattern = r"(LINES_PER_CORE\s*=\s*)(\d+)"
    if not re.search(pattern, text):
        sys.exit(f"no LINES_PER_CORE in {package}")
    if lines is not None:
        text = re.sub(pattern, lambda match: f"{match.group(1)}{lines}", text, count=1)
        package.write_text(text)
    subprocess.run([sys.executable, str(tree / "tests" / "gen_cases.py")], check=True)
    return int(re.search(pattern, text).group(2))


# BUILD
# The bench is compiled without optimisation. At -O1 its main initial block, one function of about 30 MB, takes over
# half an hour to compile, while a run at -O0 takes about 13 s instead of 4.
def build(tree, out, threads):
    design = json.loads((tree / "designs" / "ipte.json").read_text())
    sources = [path for pattern in design["files"] for path in sorted(tree.glob(pattern))]
    sources = sorted((tree / "tb" / "models").glob("*.sv")) + sources
    sources += [tree / name for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "-j", str(threads), "--build-jobs", str(threads), "--output-groups", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "--Mdir", str(out / "obj"), "-o", "bench"]
    command += [f"+incdir+{tree / name}" for name in design["bench"]["inc"]]
    command += [str(path) for path in sources]
    start = time.monotonic()
    with (out / "build.log").open("w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"bench build failed, see {out / 'build.log'}")
    return out / "obj" / "bench", time.monotonic() - start


# RUNS
def instance_tree(tree, out, seed):
    folder = out / f"instance_{seed}"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(tree / "tests", folder / "tests")
    subprocess.run([sys.executable, str(tree / "tests" / "gen_cases.py"), "--virus-tables", seed,
                    "--out", str(folder / "tests" / "cases")], check=True)
    return folder


def run(bench, tree, out, seed, timeout, tables, test):
    if tables:
        if seed == "none":
            sys.exit("--tables needs numbered seeds")
        tree = instance_tree(tree, out, seed)
    plusargs = ["+verilator+seed+1", f"+test={test}"]
    if seed != "none":
        plusargs.append(f"+seed={seed}")
    plusargs.append("+period_ns=1")
    log = out / f"{test}_seed_{seed}.log"
    start = time.monotonic()
    with log.open("w") as handle:
        try:
            subprocess.run([str(bench), *plusargs], cwd=tree, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\nstopped after {timeout:.0f} s\n")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    found = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.MULTILINE))
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.MULTILINE) else "BENCH FAIL"
    return found, verdict, seconds, log


def main():
    args = arguments()
    out = (args.out or ROOT / "build" / "workload_rate" / f"lines_{args.lines or 'package'}").resolve()
    out.mkdir(parents=True, exist_ok=True)
    lines = scratch_copy(out / "tree", args.lines)
    bench, seconds = build(out / "tree", out, args.threads)
    print(f"# LINES_PER_CORE {lines}, bench built in {seconds:.0f} s in {out}")

    seeds = [seed.strip() for seed in args.seeds.split(",")]
    with ThreadPoolExecutor(args.threads) as pool:
        results = list(pool.map(lambda seed: run(bench, out / "tree", out, seed, args.timeout, args.tables, args.test), seeds))

    missing = 0
    for seed, (found, verdict, seconds, log) in zip(seeds, results):
        if args.test != "workload":
            if not found:
                missing += 1
            figures = ", ".join(f"{name} {value}" for name, value in found.items()) or "no FIGURE"
            print(f"lines {lines} seed {seed}: {figures}, {verdict}, {seconds:.1f} s")
            continue
        absent = [name for name in WANTED if name not in found]
        if absent:
            missing += 1
            print(f"lines {lines} seed {seed}: no FIGURE {', '.join(absent)} ({log}) FAIL")
            continue
        print(f"lines {lines} seed {seed}{' with its own tables' if args.tables else ''}: {found['msgs_per_kcycle']} messages per kcycle, "
              f"{found['virus_stall_cycles']} stall cycles, accept gap {found['virus_accept_gap_cycles']} cycles, "
              f"{verdict}, {seconds:.1f} s")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
