#!/usr/bin/env python3
import argparse
import re
import resource
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RTL = ROOT / "rtl"
MEMORY_LIMIT = 6 << 30

# MUTANTS
# Numbers, sites and verdicts are those of the top's mutant draw in its CI function check (mutants/mutants.csv).
# Each edit must find its original text exactly once on its line, numbered as in the RTL. The line is the edit's
# own, which for 26 lies below the reported 'if'.
MUTANTS = {
    1: {
        "verdict": "survived",
        "change": "rtl/part/ipte_part_miss.sv:423, 'state == MISS_LOOK' stuck at 1 in preempt",
        "file": "part/ipte_part_miss.sv",
        "top": "ipte_part_miss",
        "edits": [(423, "state == MISS_LOOK || state == MISS_PICK", "1'b1 || state == MISS_PICK")],
        "proofs": ["equiv", "open"],
        "gated_request": True,
        "unmatched": ["preempt"],
    },
    106: {
        "verdict": "survived",
        "change": "rtl/part/ipte_part_miss.sv:636, push stuck at 1 in queue_bit",
        "file": "part/ipte_part_miss.sv",
        "top": "ipte_part_miss",
        # The stuck push reaches only the write enable of queue_bit, so the edit writes queue_bit alone ahead of the
        # shared entry write, which stores the same value again when push is high.
        "edits": [(636, "if (push && push_index == QUEUE_W'(e)) begin",
                   "if (push_index == QUEUE_W'(e)) queue_bit[e] <= cur_bit;\n"
                   "      if (push && push_index == QUEUE_W'(e)) begin")],
        "proofs": ["pdr"],
    },
    26: {
        "verdict": "survived",
        "change": "rtl/top/ipte_flush.sv:49, bit 14 of the reset value of early inverted",
        "file": "top/ipte_flush.sv",
        "top": "ipte_flush",
        "edits": [(52, "early      <= '0;", "early      <= 64'h0000_0000_0000_4000;")],
        "proofs": ["induction"],
    },
    92: {
        "verdict": "caught",
        "change": "rtl/part/ipte_part_miss.sv:502, 'wresp_slot == SLOT_W'(s)' stuck at 1 in write_match",
        "file": "part/ipte_part_miss.sv",
        "top": "ipte_part_miss",
        "edits": [(502, "wresp_slot == SLOT_W'(s)", "1'b1")],
        "proofs": ["pdr", "equiv"],
        "gated_request": True,
        "unmatched": ["write_match"],
    },
}

# ENVIRONMENT OF THE MISS ENGINE
# The partition raises a miss request only while the engine is open, and the proof named open shows this for every
# state of the partition. With gated_request, both copies gate the request with open to match. The wires in
# unmatched differ by the mutation itself and are left out of equiv_make, so that only registers and outputs
# downstream decide (preempt of 1 differs in the idle state, where it changes neither).
GATED_REQUEST = [
    (10, "req_valid,", "req_valid_raw,"),
    (419, "logic preempt;", "logic preempt;\n  logic req_valid;\n  assign req_valid = req_valid_raw && open;"),
]

TIMEOUTS = {"equiv": 600, "open": 600, "induction": 300, "pdr": 600}

RAM_BOXES = """\
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
"""

CLOCK_GATE = """\
module ICGx1_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  assign GCLK = CLK & (ENA | SE);
endmodule
"""


class CheckError(Exception):
    pass


def apply_edits(text, edits, label):
    lines = text.split("\n")
    for number, original, mutated in edits:
        if number < 1 or number > len(lines):
            raise CheckError(f"{label}: no line {number}")
        count = lines[number - 1].count(original)
        if count != 1:
            raise CheckError(f"{label}: '{original}' found {count} times on line {number}, expected once")
        lines[number - 1] = lines[number - 1].replace(original, mutated)
    return "\n".join(lines)


def rename_module(text, top, name, label):
    pattern = rf"^module {re.escape(top)}\b"
    if len(re.findall(pattern, text, re.MULTILINE)) != 1:
        raise CheckError(f"{label}: module {top} not found once")
    return re.sub(pattern, f"module {name}", text, flags=re.MULTILINE)


def make_copies(number, mutant, work):
    source = RTL / mutant["file"]
    if not source.exists():
        raise CheckError(f"mutant {number}: no rtl/{mutant['file']}")
    text = source.read_text()
    label = f"rtl/{mutant['file']}"
    environment = GATED_REQUEST if mutant.get("gated_request") else []
    gold = apply_edits(text, environment, label)
    gate = apply_edits(text, mutant["edits"] + environment, label)
    gate = rename_module(gate, mutant["top"], mutant["top"] + "_mutant", label)
    (work / "gold.sv").write_text(gold)
    (work / "gate.sv").write_text(gate)


def read_pair(mutant, work):
    package = RTL / "ipte_pkg.sv"
    top = mutant["top"]
    return (f"read_slang {package} {work / 'gold.sv'} --top {top}\n"
            f"read_slang {package} {work / 'gate.sv'} --top {top}_mutant\n")


# YOSYS SCRIPTS
def equiv_script(mutant, work):
    top = mutant["top"]
    blacklist = work / "unmatched.txt"
    blacklist.write_text("".join(f"{name}\n" for name in mutant.get("unmatched", [])))
    return read_pair(mutant, work) + f"""\
proc
opt_clean
memory -nomap
memory_map
opt -fast
async2sync
equiv_make -blacklist {blacklist} {top} {top}_mutant equiv
hierarchy -top equiv
flatten
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"""


def induction_script(mutant, work):
    top = mutant["top"]
    return read_pair(mutant, work) + f"""\
proc
opt_clean
miter -equiv -flatten -make_outputs -ignore_gold_x {top} {top}_mutant miter
hierarchy -top miter
flatten
opt -fast
stat
sat -verify -tempinduct -prove trigger 0 -set-init-zero -seq 1 -maxsteps 20 miter
"""


def aiger_script(mutant, work):
    top = mutant["top"]
    return read_pair(mutant, work) + f"""\
proc
opt_clean
memory -nomap
memory_map
opt -fast
miter -equiv -flatten -make_outputs {top} {top}_mutant miter
hierarchy -top miter
flatten
select -module miter o:* o:trigger %d
delete -output
select -clear
setundef -undriven -zero
setundef -zero
async2sync
setundef -zero -init
dffunmap
opt -fast
stat
techmap
opt -fast -nosdff -nodffe
dffunmap
opt_clean
setundef -undriven -zero
setundef -zero
aigmap
write_aiger -zinit {work / 'miter.aig'}
"""


# The partition is read as committed, with its RAM outputs and every register free, so the proof covers every
# state. The memory passes are those of 'memory -nomap' without opt_mem_priority, which takes two minutes here and
# only drops write priorities that no address overlap needs.
def open_script(work):
    (work / "ram_boxes.v").write_text(RAM_BOXES)
    (work / "clock_gate.v").write_text(CLOCK_GATE)
    files = [RTL / "ipte_pkg.sv"] + sorted((RTL / "lib").glob("*.sv")) + sorted((RTL / "part").glob("*.sv"))
    files.append(RTL / "ipte_part.sv")
    return f"""\
read_verilog -sv -lib {work / 'ram_boxes.v'}
read_verilog {work / 'clock_gate.v'}
read_slang {' '.join(str(path) for path in files)} --top ipte_part
hierarchy -top ipte_part
proc
flatten
opt_clean
opt_mem
opt_mem_feedback
memory_dff
opt_clean
memory_share
opt_clean
memory_collect
memory_map
opt -fast
async2sync
cutpoint -blackbox
sat -seq 1 -set miss_req_valid 1 ipte_part
sat -seq 1 -set miss_req_valid 1 -prove miss_open 1 -show miss_req_valid,miss_open,u_miss.state ipte_part
"""


# RUNS
def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_LIMIT, MEMORY_LIMIT))


def run_tool(command, log, timeout):
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    preexec_fn=limit_memory)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, log.read_text()


def run_yosys(script, work, name, timeout):
    path = work / f"{name}.ys"
    path.write_text(script)
    return run_tool(["yosys", "-s", str(path)], work / f"{name}.log", timeout)


def verdict_equiv(mutant, work):
    code, log = run_yosys(equiv_script(mutant, work), work, "equiv", TIMEOUTS["equiv"])
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if code == 0 and "Equivalence successfully proven!" in log and counts and counts[-1][1] == "0":
        return True, f"equivalence proven, {counts[-1][0]} $equiv cells"
    if counts and counts[-1][1] != "0":
        return False, f"{counts[-1][1]} of {int(counts[-1][0]) + int(counts[-1][1])} $equiv cells unproven"
    return False, f"yosys exited with {code} and no verdict, see {work / 'equiv.log'}"


def verdict_open(mutant, work):
    code, log = run_yosys(open_script(work), work, "open", TIMEOUTS["open"])
    if "SAT solving finished - model found:" not in log:
        return False, f"no state of ipte_part raises a miss request, see {work / 'open.log'}"
    if code == 0 and "SAT proof finished - no model found: SUCCESS!" in log:
        return True, "a miss request can be raised, and implies open in every state of ipte_part"
    if "SAT proof finished - model found: FAIL!" in log:
        return False, "counterexample: a miss request while the engine is not open"
    return False, f"yosys exited with {code} and no verdict, see {work / 'open.log'}"


def verdict_induction(mutant, work):
    code, log = run_yosys(induction_script(mutant, work), work, "induction", TIMEOUTS["induction"])
    if "model found for base case" in log:
        return False, "counterexample from a start of zeros (base case)"
    if code == 0 and "Induction step proven: SUCCESS!" in log:
        depth = re.findall(r"\[induction step (\d+)\]", log)
        return True, f"induction proven at length {depth[-1] if depth else '?'} from a start of zeros"
    return False, f"yosys exited with {code} and no verdict, see {work / 'induction.log'}"


def verdict_pdr(mutant, work):
    code, _ = run_yosys(aiger_script(mutant, work), work, "miter", 300)
    aiger = work / "miter.aig"
    if code != 0 or not aiger.exists():
        return False, f"yosys exited with {code} and wrote no miter, see {work / 'miter.log'}"

    # Signal correspondence merges the flops that both copies share before pdr starts. It takes 106 from about
    # ten minutes of pdr to seconds.
    limit = TIMEOUTS["pdr"] - 60
    commands = f"read_aiger {aiger}; print_stats; strash; scorr; print_stats; pdr -T {limit}"
    code, output = run_tool(["yosys-abc", "-c", commands], work / "pdr.log", TIMEOUTS["pdr"])
    stats = re.findall(r"i/o\s*=\s*\d+/\s*(\d+)\s+lat\s*=\s*(\d+)", output)
    if len(stats) != 2 or any(outputs != "1" for outputs, _ in stats):
        return False, f"the miter does not keep exactly one output, see {work / 'pdr.log'}"
    flops = f"{stats[0][1]} flops, {stats[1][1]} after scorr"
    counterexample = re.search(r"Output 0 of miter \S* *was asserted in frame (\d+)", output)
    if counterexample:
        return False, f"counterexample from a start of zeros in frame {counterexample.group(1)} ({flops})"
    if code == 0 and re.search(r"^Property proved\.", output, re.MULTILINE):
        frames = re.search(r"Invariant F\[(\d+)\]", output)
        return True, f"pdr proved the miter, invariant at frame {frames.group(1) if frames else '?'} ({flops})"
    return False, f"pdr undecided (yosys-abc exit {code}), see {work / 'pdr.log'}"


VERDICTS = {"equiv": verdict_equiv, "open": verdict_open, "induction": verdict_induction, "pdr": verdict_pdr}


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of the top's surviving mutants")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--mutant", type=int, action="append",
                        help="a mutant of the table, repeatable; default: every survivor")
    args = parser.parse_args()

    numbers = args.mutant or [number for number, mutant in MUTANTS.items() if mutant["verdict"] == "survived"]
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)

    failures = 0
    total = 0
    for number in numbers:
        mutant = MUTANTS.get(number)
        if mutant is None:
            print(f"FAIL mutant {number}: not in the table")
            total += 1
            failures += 1
            continue
        for proof in mutant["proofs"]:
            total += 1
            work = args.out / f"{number}_{proof}"
            work.mkdir()
            started = time.time()
            try:
                make_copies(number, mutant, work)
                passed, detail = VERDICTS[proof](mutant, work)
            except CheckError as error:
                passed, detail = False, f"cannot run: {error}"
            seconds = time.time() - started
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} mutant {number} {proof} ({seconds:.0f} s): {detail}; "
                  f"{mutant['change']}", flush=True)

    print(f"mutant-proofs: {total - failures} of {total} proofs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
