#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__, *sys.argv[1:]])

sys.path.insert(0, str(Path(__file__).resolve().parent))
from stage import read_settings  # noqa: E402

# FLOORPLAN AND SCAN TARGETS
TARGETS = {
    "ipte_part": {
        "start_utilisation_pct": (52.0, 56.0),
        "utilisation_of": "core",
        "pin_sides": {
            "msg_": "S", "fill_": "S", "rd_": "S", "wb_": "S", "flush_": "S", "bist_": "S",
            "scan_": "S", "core_rst_n": "S", "core_clk": "S", "cpu_enable": "S", "cpu_": "N", "acc_": "N",
        },
        "centred_pins": [],
        "macro_orientations": {"fakeram7_64x256": {"R0", "MY"}, "fakeram_256x64": {"R0", "MY"}},
        "scan_exempt": [],
        "plain_channel_max_um": None,
    },
    "ipte": {
        "start_utilisation_pct": (5.0, 60.0),
        "utilisation_of": "free",            # the strips and channels around the partitions
        "pin_sides": {
            "axi_": "S", "msg_": "S", "cpu_": "N", "ring_": "W", "core_clk": "W", "core_rst_n": "W",
            "test_mode": "W", "scan_": "W",
        },
        "centred_pins": [],
        "macro_orientations": {"ipte_part": {"R0"}},
        "scan_exempt": ["DFFASRHQN*"],     # reset synchronisers, outside the chains
        "plain_channel_max_um": 12.0,       # a channel between partitions that holds no cells
    },
}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Findings:
    def __init__(self, pending):
        self.faults = []
        self.pending = pending

    def fail(self, text, key=None):
        if key in self.pending:
            print(f"PENDING {text}: listed as {key} in signoff/pending")
            return
        self.faults.append(text)
        print(f"FAIL {text}")

    def passed(self, text):
        print(f"ok   {text}")


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def utilisation(block, of):
    core = block.getCoreArea()
    cells = 0
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        if master.isBlock():
            macros += master.getWidth() * master.getHeight()
        else:
            cells += master.getWidth() * master.getHeight()
    if of == "core":
        return 100.0 * (cells + macros) / (core.dx() * core.dy())
    return 100.0 * cells / (core.dx() * core.dy() - macros)


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip():
            keys.add(line.split()[0])
    return keys


def check_utilisation(findings, target, settings, start, placed, level):
    low, high = target["start_utilisation_pct"]
    of = target["utilisation_of"]
    value = utilisation(start, of)
    text = f"starting utilisation {value:.1f}% of the {of} area (target {low:.0f} to {high:.0f}%)"
    findings.passed(text) if low <= value <= high else findings.fail(text, f"{level}_start_utilisation")
    value = utilisation(placed, of)
    limit = float(settings["PLACED_UTILISATION_MAX"])
    text = f"placed utilisation {value:.1f}% of the {of} area (at most {limit:.0f}%)"
    findings.passed(text) if value <= limit else findings.fail(text)


def check_macros(findings, target, block, halo_um):
    halo = round(halo_um * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for macro in macros:
        name = macro.getName()
        allowed = target["macro_orientations"].get(macro.getMaster().getName())
        if allowed is None:
            findings.fail(f"macro {name} is of an unexpected kind {macro.getMaster().getName()}")
        elif macro.getOrient() not in allowed:
            findings.fail(f"macro {name} is {macro.getOrient()}, expected {' or '.join(sorted(allowed))}")
        if not macro.isFixed():
            findings.fail(f"macro {name} is not fixed")
    findings.passed(f"{len(macros)} macros, orientations checked")

    keep_outs = []
    for macro in macros:
        box = macro.getBBox()
        keep_outs.append((macro.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in keep_outs:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                if intruders <= 5:
                    findings.fail(f"cell {inst.getName()} lies in the {halo_um} um keep-out of {name}")
    if intruders:
        findings.fail(f"{intruders} cells in macro keep-outs")
    else:
        findings.passed(f"no cell within {halo_um} um of a macro")


def pin_side(block, bterm):
    die = block.getDieArea()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    if box.yMin() <= die.yMin():
        return "S", box
    if box.yMax() >= die.yMax():
        return "N", box
    if box.xMin() <= die.xMin():
        return "W", box
    if box.xMax() >= die.xMax():
        return "E", box
    return "inside", box


def check_pins(findings, target, block, sides):
    wrong = 0
    unmatched = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rules = [prefix for prefix in sides if name.startswith(prefix)]
        if not rules:
            unmatched.append(name)
            continue
        expected = sides[max(rules, key=len)]
        side, box = pin_side(block, bterm)
        if side != expected:
            wrong += 1
            if wrong <= 5:
                findings.fail(f"pin {name} is on side {side}, expected {expected}")
    if unmatched:
        findings.fail(f"{len(unmatched)} pins match no side rule, e.g. {unmatched[0]}")
    if wrong:
        findings.fail(f"{wrong} pins on the wrong side")
    else:
        findings.passed(f"pin sides by prefix: {' '.join(f'{p}{s}' for p, s in sides.items())}")

    die = block.getDieArea()
    for name in target["centred_pins"]:
        side, box = pin_side(block, block.findBTerm(name))
        offset = microns(block, abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2))
        text = f"pin {name} {offset:.2f} um from the centre of its edge"
        findings.passed(text) if offset <= 1.0 else findings.fail(text + " (at most 1 um)")


def check_columns(findings, block, settings):
    parts = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "ipte_part"),
                   key=lambda inst: inst.getName())
    if not parts:
        return
    pitch = round(float(settings["M7_STRAP_PITCH"]) * block.getDbUnitsPerMicron())
    origins = sorted({inst.getBBox().xMin() for inst in parts})
    for left, right in zip(origins, origins[1:]):
        step = right - left
        text = f"partition column pitch {microns(block, step):.3f} um against M7 strap pitch {microns(block, pitch):.3f} um"
        findings.passed(text) if step % pitch == 0 else findings.fail(text)

    # Each partition's CPU-interface pins lie above its own column.
    outside = 0
    for index, part in enumerate(parts):
        box = part.getBBox()
        cores = range(8 * index, 8 * index + 8)
        names = [f"cpu_offer[{20 * core + bit}]" for core in cores for bit in range(20)]
        names += [f"cpu_resp[{2 * core + bit}]" for core in cores for bit in range(2)]
        for name in names:
            bterm = block.findBTerm(name)
            if bterm is None:
                findings.fail(f"no pin {name}")
                continue
            side, pin = pin_side(block, bterm)
            if not box.xMin() <= pin.xMin() and pin.xMax() <= box.xMax():
                outside += 1
                if outside <= 5:
                    findings.fail(f"pin {name} is not above {part.getName()}")
    if not outside:
        findings.passed("CPU-interface pins above their partitions")


def check_channels(findings, target, block):
    limit = target["plain_channel_max_um"]
    parts = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if limit is None or len(parts) < 2:
        return
    cells = [inst.getBBox() for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]

    def overlaps(box, x0, y0, x1, y1):
        return x0 < box.xMax() and box.xMin() < x1 and y0 < box.yMax() and box.yMin() < y1

    # Two partitions face each other across a channel when they overlap along it and no other partition lies
    # between them. A channel that holds no cell is a plain one.
    plain = 0
    widest = 0.0
    for first in parts:
        for second in parts:
            a = first.getBBox()
            b = second.getBBox()
            if a.xMax() <= b.xMin() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                gap = (a.xMax(), max(a.yMin(), b.yMin()), b.xMin(), min(a.yMax(), b.yMax()))
                width = b.xMin() - a.xMax()
            elif a.yMax() <= b.yMin() and a.xMin() < b.xMax() and b.xMin() < a.xMax():
                gap = (max(a.xMin(), b.xMin()), a.yMax(), min(a.xMax(), b.xMax()), b.yMin())
                width = b.yMin() - a.yMax()
            else:
                continue
            if any(overlaps(other.getBBox(), *gap) for other in parts if other not in (first, second)):
                continue
            width = microns(block, width)
            held = sum(1 for box in cells if overlaps(box, *gap))
            name = f"{first.getName()} to {second.getName()}"
            if held:
                findings.passed(f"channel {name} {width:.3f} um wide holds {held} cells")
                continue
            plain += 1
            widest = max(widest, width)
            if width > limit:
                findings.fail(f"plain channel {name} is {width:.3f} um wide (at most {limit:g} um)")
    if widest <= limit:
        findings.passed(f"{plain} plain channels, the widest {widest:.3f} um (at most {limit:g} um)")


def check_scan(findings, target, block):
    flops = 0
    scan = 0
    exempt = 0
    plain = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not re.match(r"(DFF|SDF)", master):
            continue
        flops += 1
        if master.startswith("SDFH"):
            scan += 1
        elif any(fnmatch.fnmatch(master, pattern) for pattern in target["scan_exempt"]):
            exempt += 1
        else:
            plain.append(f"{inst.getName()} ({master})")
    for name in plain[:5]:
        findings.fail(f"flop {name} is not a scan flop")
    text = f"{scan} of {flops} flops are scan flops, {exempt} exempt"
    findings.fail(text) if plain or not flops else findings.passed(text)


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        step = decoder.next()
        if step == decoder.END_DECODE:
            return layers
        if step in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif step == decoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif step == decoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())


def buffered_nets(net):
    # The net and every net behind the buffers and inverters that repair put on it, nearest first
    found = [net]
    seen = {net.getId()}
    for current in found:
        for iterm in current.getITerms():
            if not iterm.isInputSignal() or not re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                continue
            output = iterm.getInst().getFirstOutput()
            if output is not None and output.getNet() is not None and output.getNet().getId() not in seen:
                seen.add(output.getNet().getId())
                found.append(output.getNet())
    return found


def next_scan_flop(net):
    for current in buffered_nets(net):
        for iterm in current.getITerms():
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDFH"):
                return iterm.getInst()
    return None


def reaches_port(net, port):
    return any(bterm.getName() == port for current in buffered_nets(net) for bterm in current.getBTerms())


def check_chains(findings, block, settings):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    on_chain = set()
    for entry in settings["SCAN_CHAINS"].split():
        clock, indices = entry.split(":")
        for index in indices.split(","):
            port = block.findBTerm(f"scan_in[{index}]")
            net = port.getNet() if port is not None else None
            length = 0
            last = None
            while net is not None:
                flop = next_scan_flop(net)
                if flop is None or flop.getName() in on_chain:
                    break
                on_chain.add(flop.getName())
                length += 1
                last = flop
                net = flop.findITerm("QN").getNet()
            if last is None or not reaches_port(last.findITerm("QN").getNet(), f"scan_out[{index}]"):
                findings.fail(f"chain {index} ({clock}) does not run from scan_in[{index}] to scan_out[{index}]")
            elif "stage1" in last.getName():
                findings.fail(f"chain {index} ends on a synchroniser's first stage {last.getName()}")
            else:
                findings.passed(f"chain {index} ({clock}): {length} flops from scan_in[{index}] to scan_out[{index}]")
    missing = scan_flops - on_chain
    if missing:
        findings.fail(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    else:
        findings.passed(f"every scan flop on a chain")


def layer_rank(name):
    return LAYER_ORDER.index(name)


def check_layers(findings, block, settings, limits):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    flow_top = settings["MAX_SIGNAL_LAYER"]
    text = f"flow routes signals to {flow_top}, the specification allows {top}"
    findings.passed(text) if layer_rank(flow_top) <= layer_rank(top) else findings.fail(text)

    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if layer_rank(box.getTechLayer().getName()) > layer_rank(top):
                    high.add(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in wire_layers(wire):
            if layer_rank(layer) > layer_rank(top):
                high.add(f"net {net.getName()} on {layer}")
    for item in sorted(high)[:5]:
        findings.fail(f"{item}, above {top}")
    if not high:
        findings.passed(f"signal pins and wires on {top} or below")

    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    supply_layers.add(shape.getTechLayer().getName())
    highest = max(supply_layers, key=layer_rank) if supply_layers else None
    text = f"supply grid reaches {highest}, the specification's top supply layer is {supply}"
    findings.passed(text) if highest == supply else findings.fail(text)
    grid_pins = {box.getTechLayer().getName() for bterm in block.getBTerms()
                 if bterm.getSigType() in ("POWER", "GROUND")
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if grid_pins:
        text = f"supply pins on {' '.join(sorted(grid_pins))}"
        findings.passed(text) if grid_pins == {supply} else findings.fail(text + f", expected {supply}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--start", required=True, help="database at the floorplan")
    parser.add_argument("--side", action="append", default=[], metavar="PREFIX=SIDE",
                        help="expect the pins with this prefix on side N, S, E or W")
    parser.add_argument("--chains", action="store_true", help="also trace the stitched scan chains")
    parser.add_argument("--pending", default="signoff/pending", help="list of open items, from the project's root")
    parser.add_argument("--move", action="append", default=[], metavar="INSTANCE=UM",
                        help="move an instance of the placed database east by this much before the checks")
    parser.add_argument("placed", help="placed database")
    args = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    target = TARGETS[args.level]
    settings = read_settings(root / "flow" / args.level / "config.mk")
    limits = tomllib.loads((root / "signoff" / f"{args.level}.limits.toml").read_text())
    sides = dict(target["pin_sides"])
    for item in args.side:
        prefix, side = item.split("=")
        sides[prefix] = side

    start = open_block(args.start)
    placed = open_block(args.placed)
    for item in args.move:
        name, distance = item.split("=")
        inst = placed.findInst(name)
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        x, y = inst.getLocation()
        inst.setLocation(x + round(float(distance) * placed.getDbUnitsPerMicron()), y)
        inst.setPlacementStatus(status)
    findings = Findings(pending_keys(root / args.pending))
    check_utilisation(findings, target, settings, start, placed, args.level)
    check_macros(findings, target, placed, float(settings["MACRO_HALO"]))
    check_pins(findings, target, placed, sides)
    check_columns(findings, placed, settings)
    check_channels(findings, target, placed)
    check_scan(findings, target, placed)
    if args.chains:
        check_chains(findings, placed, settings)
    check_layers(findings, placed, settings, limits)

    if findings.faults:
        print(f"FLOORPLAN CHECK FAILED: {len(findings.faults)} findings")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
