#!/usr/bin/env python3

import json
import os
import re
import sys
from pathlib import Path

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-threads", os.environ.get("IR_THREADS", "3"), __file__,
                           *sys.argv[1:]])

CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB|ICG)")


# A failing command stops the session, and what it printed is returned.
def tcl(design, command):
    design.evalTclString("utl::teeStringBegin")
    status = design.evalTclString(f"catch {{{command}}} ::ir_result")
    said = design.evalTclString("utl::teeStringEnd")
    result = design.evalTclString("set ::ir_result")
    if status != "0":
        raise SystemExit(f"ir_grid: {command[:200]} failed: {result}")
    return said, result


def total_power_w(design):
    """Total power with the activity read last, in watts."""
    _, scene = tcl(design, "sta::cmd_scene")
    _, total = tcl(design, f"lindex [sta::design_power {scene}] 3")
    return float(total), scene


def signal_pins(block):
    return sum(1 for inst in block.getInsts() for iterm in inst.getITerms()
               if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None)


# CLOCK TREE CELLS
# Buffers, inverters and clock gates reached from a clock port, through the same kinds of cells.
def clock_cells(block, ports):
    found = {}
    pending = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            pending.append((bterm.getNet(), name))
    seen = set()
    while pending:
        net, clock = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not CLOCK_CELL.match(inst.getMaster().getName()):
                continue
            found[inst.getName()] = clock
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    pending.append((output.getNet(), clock))
    return found


def main():
    job = json.loads(Path(sys.argv[1]).read_text())
    out = Path(job["out"])
    out.mkdir(parents=True, exist_ok=True)
    tech = Tech()
    design = Design(tech)

    # LIBRARIES, DATABASE AND CONSTRAINTS
    for lib in job["libraries"]:
        tcl(design, f"read_liberty {lib}")
    tcl(design, f"read_db {job['odb']}")
    tcl(design, f"source {job['platform']}/setRC.tcl")
    # The platform gives M8 and M9 no resistance. They get the value that sign-off takes for its drop analysis.
    for layer, resistance in job["layer_resistance"].items():
        tcl(design, f"set_layer_rc -layer {layer} -resistance {resistance}")
    tcl(design, f"read_sdc {job['sdc']}")
    block = design.getBlock()

    # POWER OF EACH ACTIVITY
    # The partition is read once for each copy's activity. Its grid is then solved with the copy that draws most.
    powers = {}
    pins = signal_pins(block)
    for label, scope in job["scopes"].items():
        said, _ = tcl(design, f"read_saif -scope {scope} {job['saif']}")
        total, scene = total_power_w(design)
        powers[label] = {"total_w": total, "read_saif": said.strip(), "signal_pins": pins}
    chosen = max(powers, key=lambda label: powers[label]["total_w"])
    if chosen != list(job["scopes"])[-1]:
        tcl(design, f"read_saif -scope {job['scopes'][chosen]} {job['saif']}")
    cells_w, scene = total_power_w(design)

    # MACROS
    # Each SRAM adds the specification's power when accessed every cycle to its own view's, and each partition
    # copy at the top draws its own workload's total.
    macros_w = 0.0
    added_w = 0.0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        if master in job["macro_mw"]:
            own = float(tcl(design, f"lindex [sta::instance_power [sta::find_instance {{{name}}}] {scene}] 3")[1])
            extra = job["macro_mw"][master] * 1e-3
            tcl(design, f"set_pdnsim_inst_power -inst {{{name}}} -power {own + extra}")
            macros_w += own + extra
            added_w += extra
        elif name in job["inst_power_w"]:
            own = float(tcl(design, f"lindex [sta::instance_power [sta::find_instance {{{name}}}] {scene}] 3")[1])
            tcl(design, f"set_pdnsim_inst_power -inst {{{name}}} -power {job['inst_power_w'][name]}")
            added_w += job["inst_power_w"][name] - own
            macros_w += job["inst_power_w"][name]
    missing = sorted(set(job["inst_power_w"]) - {inst.getName() for inst in block.getInsts()})
    if missing:
        raise SystemExit(f"ir_grid: no instance {missing[0]}")

    # SPREAD PARTITION LOADS
    # The solver loads each pin shape of a macro at one node, so a partition whose supply pins are full-width M6
    # straps would draw its whole current at the middle of each strap. A short box at each feed point, added to the
    # pin in this session only, spreads the current over the landings as the partition's own grid does.
    if job.get("feeds"):
        units = block.getDbUnitsPerMicron()
        master = block.findInst(job["copies"][0]).getMaster()
        for net_name, points in job["feeds"].items():
            mterm = master.findMTerm(net_name)
            pins = list(mterm.getMPins()) if mterm is not None else []
            if not pins:
                raise SystemExit(f"ir_grid: {master.getName()} has no {net_name} pin")
            for layer_name, x, y in points:
                layer = block.getTech().findLayer(layer_name)
                shapes = [box for box in pins[0].getGeometry() if box.getTechLayer() == layer
                          and box.yMin() <= round(y * units) <= box.yMax()]
                if not shapes:
                    raise SystemExit(f"ir_grid: feed point {x} {y} is on no {net_name} pin of {master.getName()}")
                half = round(0.1 * units)
                odb.dbBox.create(pins[0], layer, round(x * units) - half, shapes[0].yMin(),
                                 round(x * units) + half, shapes[0].yMax())

    # GRID
    results = {"chosen": chosen, "powers": powers, "cells_w": cells_w, "macros_w": macros_w,
               "total_w": cells_w + added_w, "nets": {}}
    sim = design.getPDNSim()
    for net_name, supply in (("VDD", job["voltage"]), ("VSS", 0.0)):
        sources = job["sources"][net_name]
        vsrc = out / f"{net_name}.vsrc"
        vsrc.write_text("".join(f"{x:.3f},{y:.3f},{job['source_size_um']},{supply}\n" for _, x, y in sources))
        tcl(design, f"set_pdnsim_net_voltage -net {net_name} -voltage {supply}")
        said, _ = tcl(design, f"analyze_power_grid -net {net_name} -vsrc {vsrc} "
                           f"-voltage_file {out / (net_name + '_voltage.csv')} -error_file {out / (net_name + '_error.txt')}")
        results["nets"][net_name] = {"report": said}

        # Drop at the partition's feed points, for each copy, from the nodes of the landing layers
        net = block.findNet(net_name)
        nodes = {}
        for layer_name in job.get("feed_layers", []):
            layer = block.getTech().findLayer(layer_name)
            for point, drop in sim.getIRDropForLayer(net, layer).items():
                nodes[(point.getX(), point.getY())] = (layer_name, drop)
        if job.get("feeds"):
            if not nodes:
                raise SystemExit(f"ir_grid: no grid nodes on {job['feed_layers']} for {net_name}")
            units = block.getDbUnitsPerMicron()
            keys = list(nodes)
            with open(out / f"{net_name}_feeds.csv", "w") as handle:
                handle.write("copy,x_um,y_um,node_x_um,node_y_um,layer,drop_v\n")
                for copy in job["copies"]:
                    inst = block.findInst(copy)
                    if inst is None:
                        raise SystemExit(f"ir_grid: no instance {copy}")
                    origin = inst.getBBox()
                    for _, x, y in job["feeds"][net_name]:
                        px = origin.xMin() + round(x * units)
                        py = origin.yMin() + round(y * units)
                        nearest = min(keys, key=lambda key: (key[0] - px) ** 2 + (key[1] - py) ** 2)
                        layer_name, drop = nodes[nearest]
                        handle.write(f"{copy},{x},{y},{nearest[0] / units:.3f},{nearest[1] / units:.3f},"
                                     f"{layer_name},{abs(drop):.6g}\n")

    # PLACES OF CELLS AND CLOCK CELLS
    units = block.getDbUnitsPerMicron()
    with open(out / "clock_cells.txt", "w") as handle:
        for name, clock in sorted(clock_cells(block, job["clock_ports"]).items()):
            handle.write(f"{name} {clock}\n")
    results["macros"] = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()]
    die = block.getDieArea()
    results["die_um"] = [die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units]
    (out / "grid.json").write_text(json.dumps(results, indent=1) + "\n")
    print(f"ir_grid: {job['level']} done, {out / 'grid.json'}")


if __name__ == "__main__":
    main()
