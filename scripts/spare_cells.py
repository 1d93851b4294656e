#!/usr/bin/env python3
# ============================================================================
# spare_cells.py   Spare islands unchanged and unused at every stage
# ============================================================================

import argparse
import fnmatch
import sys

import odb

PREFIX = "spare_"


def upstream_port(term):
    net = term.getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [port.getName() for port in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inputs = [other for other in drivers[0].getInst().getITerms()
                  if other.isInputSignal() and other.getMTerm().getName() in ("A", "CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def survey(path, used):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    found = {}
    faults = []
    area = 0
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith(PREFIX):
            continue
        master = inst.getMaster()
        found[name] = master.getName()
        area += master.getWidth() * master.getHeight()
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in used):
            continue
        tie = master.getName().startswith("TIE")
        if not inst.isPlaced():
            faults.append(f"{name} is not placed")
        if not master.isSequential() and not inst.isDoNotTouch():
            faults.append(f"{name} is not dont_touch")
        for term in inst.getITerms():
            pin = term.getMTerm().getName()
            net = term.getNet()
            if term.getSigType() in ("POWER", "GROUND"):
                if net is None:
                    faults.append(f"{name}/{pin} has no supply")
                continue
            if term.isOutputSignal():
                if not tie and net is not None:
                    faults.append(f"{name}/{pin} drives {net.getName()}")
                if tie and (net is None or any(not other.getInst().getName().startswith(PREFIX)
                                               for other in net.getITerms())):
                    faults.append(f"{name}/{pin} ties a cell other than a spare")
            elif pin == "CLK":
                if upstream_port(term) != "clk":
                    faults.append(f"{name}/CLK is not on the clk tree")
            else:
                drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()] if net else []
                if len(drivers) != 1 or not drivers[0].getName().startswith(PREFIX) \
                        or not drivers[0].getMaster().getName().startswith("TIE"):
                    faults.append(f"{name}/{pin} is not held by a spare tie")
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("FILLER", "TAPCELL")))
    return found, faults, 100.0 * area / max(1, cells - area)


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("databases", nargs="+", help="stage=path, the first one where the spares are made")
parser.add_argument("--used", action="append", default=[],
                    help="spares taken by a metal change (a name or pattern), checked only for presence")
arguments = parser.parse_args()

bad = 0
lines = [f"{'stage':<8} {'spares':>7} {'ties':>5} {'flops':>6} {'share %':>8} {'changed':>8} {'faults':>7}"]
reference = None
for entry in arguments.databases:
    stage, path = entry.split("=", 1)
    found, faults, share = survey(path, arguments.used)
    if reference is None:
        reference = found
    changed = sorted(set(reference) ^ set(found)) + \
        sorted(name for name in set(reference) & set(found) if reference[name] != found[name])
    ties = sum(1 for master in found.values() if master.startswith("TIE"))
    flops = sum(1 for master in found.values() if master.startswith("SDFH"))
    lines.append(f"{stage:<8} {len(found) - ties:>7} {ties:>5} {flops:>6} {share:>8.2f} {len(changed):>8} {len(faults):>7}")
    for fault in (changed[:5] + faults[:5]):
        lines.append(f"  {fault}")
    if not found or changed or faults:
        bad += 1

failed = bad > 0
lines.append(f"spare_cells: {'FAIL' if failed else 'PASS'}, {bad} of {len(arguments.databases)} stages "
             f"with a spare missing, changed, used or loose")
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
