#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
CASES = ["core", "ring", "both"]
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv"]
BENCH = "tb/four_state/four_state_tb.sv"
JOBS = 3


class CheckError(Exception):
    pass


def sources(rtl):
    files = [rtl / "ipte_pkg.sv"]
    files += sorted((rtl / "lib").glob("*.sv"))
    files += sorted((rtl / "part").glob("*.sv"))
    files.append(rtl / "ipte_part.sv")
    files += sorted((rtl / "top").glob("*.sv"))
    files.append(rtl / "ipte.sv")
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"missing {' '.join(missing)}")
    return files


# NEGATIVE CASE
# The register's assignment in the reset branch is removed from a copy of the RTL, so that it starts unknown.
def remove_reset(rtl, file_name, register):
    path = rtl / file_name
    if not path.exists():
        raise CheckError(f"no {file_name} in the RTL")
    lines = path.read_text().splitlines(keepends=True)
    kept = []
    removed = []
    in_reset = False
    for number, line in enumerate(lines, 1):
        if re.search(r"\bif\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        if in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
            removed.append(number)
            continue
        kept.append(line)
    if len(removed) != 1:
        raise CheckError(f"{len(removed)} reset assignments of {register} in {file_name}, expected one")
    path.write_text("".join(kept))
    return removed[0]


def compile_bench(rtl, out):
    image = out / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb"]
    command += [str(path) for path in sources(rtl)] + [str(ROOT / model) for model in MODELS] + [str(ROOT / BENCH)]
    log = out / "iverilog.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("iverilog not found")
    except subprocess.TimeoutExpired:
        raise CheckError("iverilog timed out")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        raise CheckError(f"iverilog exited with {result.returncode}, see {log}")

    # Icarus widens the sensitivity of an always_* block that reads a constant select to the whole vector. That
    # changes no result of a synchronous design, so these notes are counted and every other message stops the run.
    notes = set()
    for line in (result.stdout + result.stderr).splitlines():
        if "constant selects in always_* processes are not fully supported" in line:
            notes.add(line.split(": sorry")[0])
        elif line.strip():
            raise CheckError(f"iverilog: {line}")
    return image, len(notes)


def run_case(image, out, case):
    log = out / f"{case}.log"
    started = time.time()
    try:
        result = subprocess.run(["vvp", "-n", str(image), f"+case={case}"], capture_output=True, text=True,
                                timeout=900)
    except subprocess.TimeoutExpired:
        return case, False, "timed out after 900 s", 900.0
    except FileNotFoundError:
        return case, False, "vvp not found", 0.0
    seconds = time.time() - started
    log.write_text(result.stdout + result.stderr)
    verdicts = [line for line in result.stdout.splitlines() if re.match(rf"(PASS|FAIL) four-state {case}:", line)]
    trouble = [line for line in (result.stdout + result.stderr).splitlines()
               if re.search(r"error|sorry|warning|fatal", line, re.IGNORECASE)]
    if result.returncode != 0 or len(verdicts) != 1 or trouble:
        reason = trouble[0] if trouble else f"exit {result.returncode}, {len(verdicts)} verdicts"
        return case, False, f"cannot run: {reason}, see {log}", seconds
    passed = verdicts[0].startswith("PASS")
    return case, passed, verdicts[0].split(": ", 1)[1], seconds


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus Verilog")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--unreset", help="FILE:REGISTER, a file under rtl/ whose register loses its reset in a copy")
    parser.add_argument("--expect-fail", default="", help="cases that must fail with --unreset")
    args = parser.parse_args()

    prefix = "four-state-negative" if args.unreset else "four-state"
    expect_fail = set(filter(None, args.expect_fail.split(",")))
    try:
        if expect_fail - set(CASES):
            raise CheckError(f"unknown case in --expect-fail {args.expect_fail}")
        if args.out.exists():
            shutil.rmtree(args.out)
        args.out.mkdir(parents=True)
        rtl = ROOT / "rtl"
        if args.unreset:
            file_name, register = args.unreset.split(":")
            rtl = args.out / "rtl"
            shutil.copytree(ROOT / "rtl", rtl)
            line = remove_reset(rtl, file_name, register)
            print(f"{prefix}: {register} has no reset in a copy of {file_name} (line {line} removed)")
        image, notes = compile_bench(rtl, args.out)
        print(f"{prefix}: Icarus read the RTL, {notes} lines with a constant select in an always_* block (whole-vector sensitivity)")
        with ThreadPoolExecutor(JOBS) as pool:
            results = list(pool.map(lambda case: run_case(image, args.out, case), CASES))
    except CheckError as error:
        print(f"FAIL {prefix}: cannot run: {error}")
        return 1

    failures = 0
    for case, passed, detail, seconds in results:
        if detail.startswith("cannot run") or detail.startswith("timed out") or detail.endswith("not found"):
            verdict = False
        elif args.unreset:
            verdict = passed != (case in expect_fail)
            detail = f"{'fails as it must' if case in expect_fail and not passed else 'passes' if passed else 'fails'}: {detail}"
        else:
            verdict = passed
        failures += not verdict
        print(f"{'PASS' if verdict else 'FAIL'} {prefix} {case} ({seconds:.0f} s): {detail}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
