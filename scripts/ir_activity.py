#!/usr/bin/env python3

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BUILD_TIMEOUT_S = 14400
RUN_TIMEOUT_S = 3600

# The bench stands inside a module of its own, which dumps the design's activity from time 0 to the time given.
# Two such runs, ended at the start and at the end of the workload's window, give the window by difference.
TRACE_TOP = """module ipte_ir_trace;
  ipte_tb bench ();
  real stop_ns;
  string saif;
  initial begin
    if ($value$plusargs("ir_stop_ns=%f", stop_ns)) begin
      if (!$value$plusargs("ir_saif=%s", saif)) saif = "activity.saif";
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(stop_ns);
      $finish;
    end
  end
endmodule
"""
SCOPE = "ipte_ir_trace/bench/dut"

# The partition is kept as one module, not inlined into each of its copies, which would make the model eight times
# larger to compile.
TRACE_CONFIG = """`verilator_config
no_inline -module "ipte_part"
"""


class Missing(Exception):
    pass


def run(command, log, timeout, env=None, cwd=ROOT):
    # The command runs in a session of its own, so that a time-out also ends the compilers that it started.
    started = time.time()
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env, cwd=cwd,
                                       start_new_session=True)
        except FileNotFoundError:
            raise Missing(f"{command[0]} not found")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise Missing(f"{command[0]} timed out after {timeout} s, see {log}")
    if status != 0:
        raise Missing(f"{command[0]} exited with {status}, see {log}")
    return time.time() - started


# Files are replaced only when their content changes, so that an unchanged simulator is not built again.
def settle(fresh, path):
    if path.is_file() and path.read_bytes() == fresh.read_bytes():
        fresh.unlink()
    else:
        fresh.replace(path)


def write_text(path, text):
    fresh = path.with_name(path.name + ".new")
    fresh.write_text(text)
    settle(fresh, path)


def flow_setting(level, name):
    command = ["make", "--no-print-directory", "-C", str(FLOW_HOME),
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"print-{name}"]
    result = subprocess.run(command, capture_output=True, text=True)
    prefix = f"{name}: "
    lines = [line for line in result.stdout.splitlines() if line.startswith(prefix)]
    if result.returncode or not lines or not lines[0][len(prefix):].split():
        raise Missing(f"the flow gives no {name} for {level}")
    return lines[0][len(prefix):].split()


# NETLISTS AND CELL MODELS
# Each netlist is written from the database that the grid analysis reads, so that net names agree.
def netlists(out, databases):
    script = out / "netlist.tcl"
    script.write_text("read_db $::env(IR_ODB)\n"
                      "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(IR_NETLIST)\n")
    written = []
    for level, database in databases.items():
        if not database.is_file():
            raise Missing(f"no database {database}")
        netlist = out / f"{level}.v"
        fresh = out / f"{level}.v.new"
        env = dict(os.environ, IR_ODB=str(database), IR_NETLIST=str(fresh))
        run(["openroad", "-no_init", "-exit", str(script)], out / f"netlist_{level}.log", 600, env)
        settle(fresh, netlist)
        written.append(netlist)
    return written


def cell_models(out):
    libraries = flow_setting("ipte_part", "TC_NLDM_LIB_FILES")
    script = out / "cells.ys"
    lines = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    lines.append(f"write_verilog -noattr {out / 'cells.v.new'}")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-s", str(script)], out / "cells.log", 600, dict(os.environ, TERM="xterm", TMPDIR="/tmp"))
    settle(out / "cells.v.new", out / "cells.v")
    return out / "cells.v"


def bench_sources():
    design = json.loads((ROOT / "designs/ipte.json").read_text())
    packages = [path for pattern in design["files"] for path in sorted(ROOT.glob(pattern)) if path.name.endswith("_pkg.sv")]
    bench = [ROOT / name for name in design["bench"]["files"]]
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    includes = [ROOT / name for name in design["bench"]["inc"]]
    period = design["clocks"][0]["period_ns"]
    return packages, bench, models, includes, period


# SIMULATOR
def build_command(out, sources, includes, threads):
    # Synthesis names most nets with a leading underscore, which Verilator leaves out of a trace unless told. The
    # trace set-up code runs once and is very large, so it is compiled without optimisation.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--trace-saif", "--trace-depth", "4", "--trace-underscore", "-j", str(threads), "--build-jobs", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--top-module", "ipte_ir_trace", "--Mdir", str(out / "obj"), "-o", "ipte_ir_sim"]
    command += [f"+incdir+{path}" for path in includes]
    command += [str(out / "ipte_ir_trace.vlt")] + [str(path) for path in sources] + [str(out / "ipte_ir_trace.sv")]
    return command


def build(out, sources, includes, threads):
    write_text(out / "ipte_ir_trace.sv", TRACE_TOP)
    write_text(out / "ipte_ir_trace.vlt", TRACE_CONFIG)
    command = build_command(out, sources, includes, threads)
    simulator = out / "obj" / "ipte_ir_sim"
    # The build takes hours at this size, so a simulator newer than every source and of the same command is kept.
    stamp = out / "build.command"
    key = " ".join(build_command(out, sources, includes, "N"))
    inputs = [Path(item) for item in command if Path(item).is_file()]
    if (simulator.is_file() and stamp.is_file() and stamp.read_text() == key
            and all(path.stat().st_mtime < simulator.stat().st_mtime for path in inputs)):
        return simulator, 0.0
    stamp.unlink(missing_ok=True)
    seconds = run(command, out / "build.log", BUILD_TIMEOUT_S, dict(os.environ, TERM="xterm", TMPDIR="/tmp"))
    stamp.write_text(key)
    return simulator, seconds


def figures(log):
    found = {}
    for line in log.read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# WINDOW
# Verilator writes one net a line, inside nested INSTANCE groups.
NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")


def saif_lines(path):
    """Each line with the scope that it stands in."""
    scopes = []
    depth = 0
    with path.open() as handle:
        for line in handle:
            line = line.rstrip("\n")
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                scopes.append((stripped.split()[1], depth + 1))
            yield line, "/".join(name for name, _ in scopes)
            depth += line.count("(") - line.count(")")
            while scopes and scopes[-1][1] > depth:
                scopes.pop()


def saif_nets(path):
    counts = {}
    for line, scope in saif_lines(path):
        match = NET.match(line)
        if match:
            counts[f"{scope}/{match.group(2)}"] = [int(value) for value in match.groups()[2:]]
    return counts


def saif_duration(path):
    for line, _ in saif_lines(path):
        match = re.match(r"\s*\(DURATION (\d+)\)", line)
        if match:
            return int(match.group(1))
    raise Missing(f"no DURATION in {path}")


# CELL PINS
# The timer's read_saif takes the NET entries of a scope as the pins of that scope's instance, so the nets' activity
# is written again for each pin of each cell, in a scope of the cell's own.
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+|[^()\s]+)\s*\)")


def saif_name(name):
    # An escaped identifier stands bare in Verilator's dump, and a bit of a vector with escaped brackets.
    if name.startswith("\\"):
        return name[1:].strip()
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return f"{match.group(1)}\\[{match.group(2)}\\]" if match else name


def connections(netlist):
    cells = []
    for match in INSTANCE.finditer(netlist.read_text()):
        # The partition copies have scopes of their own, written from the partition's netlist.
        if match.group(1) in ("module", "ipte_part"):
            continue
        pins = [(pin, saif_name(net)) for pin, net in PIN.findall(match.group(3))]
        cells.append((saif_name(match.group(2)), pins))
    if not cells:
        raise Missing(f"no cell in {netlist}")
    return cells


def window(start, end, output, netlists):
    """Activity of each cell pin between the two dumps, by the net that the pin is on."""
    before = saif_nets(start)
    after = saif_nets(end)
    duration = saif_duration(end) - saif_duration(start)
    if duration <= 0:
        raise Missing("the window is empty")
    scopes = {}
    for name, values in after.items():
        scope, _, net = name.rpartition("/")
        if scope == SCOPE or re.fullmatch(re.escape(SCOPE) + r"/u_part_\d+", scope):
            change = [a - b for a, b in zip(values, before.get(name, [0] * len(values)))]
            if min(change) < 0:
                raise Missing(f"activity of {name} falls between the two dumps")
            scopes.setdefault(scope, {})[net] = change
    copies = sorted((scope for scope in scopes if scope != SCOPE), key=lambda scope: int(scope.rsplit("_", 1)[1]))
    if SCOPE not in scopes or not copies:
        raise Missing(f"no nets of the design under {SCOPE}")

    def entry(name, values):
        return (f"({name} (T0 {values[0]}) (T1 {values[1]}) (TZ {values[2]}) (TX {values[3]}) (TB {values[4]}) "
                f"(TC {values[5]}))\n")

    pins = 0
    missing = 0
    with output.open("w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n'
                     f"(DURATION {duration})\n")
        for name in SCOPE.split("/"):
            handle.write(f"(INSTANCE {name}\n")
        for scope, netlist in [(SCOPE, netlists["ipte"])] + [(copy, netlists["ipte_part"]) for copy in copies]:
            nets = scopes[scope]
            if scope != SCOPE:
                handle.write(f"(INSTANCE {scope.rsplit('/', 1)[1]}\n")
            handle.write("(NET\n" + "".join(entry(net, values) for net, values in nets.items()) + ")\n")
            for cell, connected in connections(netlist):
                found = [(pin, nets[net]) for pin, net in connected if net in nets]
                missing += len(connected) - len(found)
                pins += len(found)
                if found:
                    handle.write(f"(INSTANCE {cell}\n(NET\n" + "".join(entry(pin, values) for pin, values in found)
                                 + "))\n")
            if scope != SCOPE:
                handle.write(")\n")
        handle.write(")" * (len(SCOPE.split("/")) + 1) + "\n")
    return pins, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final", help="databases build/LEVEL/STAGE.odb")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/ir/activity")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()

    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    power = tomllib.loads((ROOT / "signoff/ipte.toml").read_text()).get("power", {})
    try:
        if not {"workload", "from_ns", "to_ns"} <= power.keys():
            raise Missing("signoff/ipte.toml gives no workload window under [power]")
        databases = {level: ROOT / "build" / level / f"{args.stage}.odb" for level in ("ipte_part", "ipte")}
        started = time.time()
        designs = netlists(out, databases)
        cells = cell_models(out)
        packages, bench, models, includes, period = bench_sources()
        simulator, seconds = build(out, [cells, *models, *designs, *packages, *bench], includes, args.threads)
        print(f"# simulator built in {seconds / 60:.1f} min, {out / 'build.log'}")

        plusargs = [f"+{item}" for item in power["workload"].split()] + [f"+period_ns={period}"]
        seconds = run([str(simulator), *plusargs], out / "workload.log", RUN_TIMEOUT_S)
        found = figures(out / "workload.log")
        # A bench error still leaves the window's activity, which is kept; the failure is reported with it.
        said = (out / "workload.log").read_text(errors="replace")
        errors = [line.strip() for line in said.splitlines() if line.startswith("ERROR")]
        bench = "PASS" if "BENCH PASS" in said and not errors else f"FAIL {len(errors)} errors, first: " + \
            (errors[0] if errors else "no BENCH PASS")
        if power["from_ns"] not in found or power["to_ns"] not in found:
            raise Missing(f"the workload run printed no {power['from_ns']} or {power['to_ns']}")
        start, end = found[power["from_ns"]], found[power["to_ns"]]
        print(f"# workload on the netlists in {seconds / 60:.1f} min, window {start:.0f} to {end:.0f} ns")

        def dump(stop, name):
            run([str(simulator), *plusargs, f"+ir_stop_ns={stop}", f"+ir_saif={out / name}"], out / f"{name}.log",
                RUN_TIMEOUT_S)
            if not (out / name).is_file():
                raise Missing(f"no {name} written")

        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(dump, start, "to_start.saif"), pool.submit(dump, end, "to_end.saif")]
            for job in jobs:
                job.result()
        pins, missing = window(out / "to_start.saif", out / "to_end.saif", out / "window.saif",
                               dict(zip(databases, designs)))
        (out / "window.txt").write_text(f"scope {SCOPE}\nfrom_ns {start}\nto_ns {end}\npins {pins}\n"
                                        f"pins_without_activity {missing}\nbench {bench}\n")
        print(f"# {pins} cell pins in {out / 'window.saif'} ({missing} on nets without a trace), "
              f"{(time.time() - started) / 60:.1f} min in all")
    except Missing as error:
        print(f"workload activity: {error} FAIL")
        return 1
    if bench != "PASS":
        print(f"workload run on the netlists: BENCH {bench} ({out / 'workload.log'}) FAIL")
        return 1
    print("ACTIVITY WRITTEN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
