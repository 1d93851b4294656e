#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py   Sign-off power by group, unit and macro
# ============================================================================
"""Prints the sign-off power of one run by cell group, by unit and, for
each SRAM macro, its clock pin power against its chip enable duty.

usage: power_breakdown.py SIGNOFF [--netlist FINAL_V] [--activity TCL]
                          [--limits TOML]

SIGNOFF is the run's sign-off folder (power/instances.tsv, report.json,
layout/final.v and activity/activity.tcl are read from it). The macro
estimates come from the project's limits file unless --limits names another.

A cell whose name holds no hierarchy takes the unit of the cells it drives,
by majority of their input pins, so logic and buffers go with the register
or macro they feed. A cell whose loads give no unit (it drives only ports or
nothing) takes the unit of the cells that drive its inputs, by the same
majority. Ties go to the unit first in alphabetical order. Cells of the
clock tree (clk_*) and spare cells are counted in rows of their own.
The script exits with an error on a missing file, a line it cannot parse,
or a total more than 0.1% away from power_mw of report.json."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
TOLERANCE = 0.001


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


def unit_of(name):
    """u_mac_array.g_lane[2].u_lane.res[3]$_DFF_P_ -> mac_lane"""
    parts = name.split(".")
    if parts[0] == "u_mac_array":
        return "mac_lane"
    return re.sub(r"^(u|g)_", "", re.sub(r"\[\d+\]", "", parts[0]))


def group_of(name, master):
    if master.startswith("fakeram"):
        return "macro"
    if name.startswith("clk_") or master.startswith("ICG"):
        return "clock"
    if SEQUENTIAL.match(master):
        return "register"
    return "combinational"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_instances(path):
    cells = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail(f"{path}:{number}: parts do not add up to the total")
            cells[fields[0]] = (fields[1], internal, switching, leakage)
    if not cells:
        fail(f"{path}: no instances")
    return cells


def placed_count(path):
    """COMPONENTS count from the head of the layout DEF"""
    with open(need(path)) as layout:
        for line in layout:
            match = re.match(r"^COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    fail(f"{path}: no COMPONENTS section")


def read_estimates(path):
    with open(need(path), "rb") as limits:
        try:
            table = tomllib.load(limits)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    return {master: float(mw) for master, mw in table.get("power", {}).get("macro_mw", {}).items()}


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as script:
        for number, line in enumerate(script, 1):
            # The trailer that applies the table to the timer ends the list
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_netlist(path):
    """{instance: (master, {pin: [nets]})} and the top level ports"""
    text = need(path).read_text()
    instances = {}
    ports = set()
    statement = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for number, chunk in enumerate(text.split(";")):
        chunk = chunk.strip()
        if not chunk or chunk == "endmodule" or chunk.startswith(("module ", "wire ")):
            continue
        if chunk.startswith(("input ", "output ", "inout ")):
            ports.update(name.lstrip("\\") for name in chunk.split()[1:] if not name.startswith("["))
            continue
        match = statement.match(chunk)
        if not match:
            fail(f"{path}: cannot parse statement {number}: {chunk[:80]!r}")
        pins = {}
        for pin, nets in connection.findall(match.group(3)):
            nets = nets.strip("{}").split(",")
            pins[pin] = [net.strip().lstrip("\\") for net in nets if net.strip()]
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances, ports


def macro_clock_energy(paths):
    """{master: clock pin energy per edge in pJ, mean of rise and fall}"""
    energy = {}
    for path in paths:
        text = need(path).read_text()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\}", text, re.S):
            pin = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{(.*?)\bbus\s*\(|\bpin\s*\(\s*clk\s*\)\s*\{(.*)", cell.group(2), re.S)
            if not pin:
                continue
            block = pin.group(1) or pin.group(2)
            values = []
            for edge in ("rise_power", "fall_power"):
                found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", block, re.S)
                if not found:
                    fail(f"{path}: no {edge} on the clk pin of {cell.group(1)}")
                numbers = [float(value) for value in found.group(1).split(",")]
                values.append(sum(numbers) / len(numbers))
            energy[cell.group(1)] = sum(values) / 2
    return energy


# ----------------------------------------------------------------------------
# Unit attribution
# ----------------------------------------------------------------------------

def attribute(cells, netlist):
    """{instance: unit}, None where no rule gives one"""
    instances, _ = netlist
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in OUTPUT_PINS else loads)[net].append(name)

    unit = {}
    for name in cells:
        if name not in instances:
            unit[name] = "physical cells"
        elif "." in name:
            unit[name] = unit_of(name)
        elif name.startswith("clk_"):
            unit[name] = "clock tree"
        elif name.startswith("spare_"):
            unit[name] = "spare cells"
    for name in instances:
        if name not in cells:
            fail(f"netlist instance {name} is not in the power table")

    fanout = {}
    fanin = {}
    for name, (master, pins) in instances.items():
        if name in unit:
            continue
        fanout[name] = [load for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets for load in loads[net]]
        fanin[name] = [driver for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets for driver in drivers[net]]

    # Forward then backward, each in topological order over the open cells
    for neighbours in (fanout, fanin):
        waiting = {name: {other for other in neighbours[name] if other not in unit} for name in neighbours if name not in unit}
        users = defaultdict(list)
        for name, others in waiting.items():
            for other in others:
                users[other].append(name)
        ready = [name for name, others in waiting.items() if not others]
        while ready:
            name = ready.pop()
            votes = Counter(unit[other] for other in neighbours[name] if unit.get(other))
            if votes:
                best = max(votes.values())
                unit[name] = min(choice for choice, count in votes.items() if count == best)
            for user in users[name]:
                waiting[user].discard(name)
                if not waiting[user] and user not in unit:
                    ready.append(user)
        for name in waiting:
            unit.setdefault(name, None)
        # A cell left open after the forward pass must be tried again backward
        for name in [name for name, value in unit.items() if value is None]:
            del unit[name]
    for name in cells:
        unit.setdefault(name, None)
    return unit


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(title, rows, total_mw):
    print(title)
    print(f"{'':<28}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>9}{'estimate':>10}{'total':>10}{'share':>8}")
    for label, (count, internal, switching, leakage, estimate) in rows:
        total = internal + switching + leakage + estimate
        print(f"{label:<28}{count:>8,}{internal:>10.3f}{switching:>10.3f}{leakage:>9.3f}{estimate:>10.3f}{total:>10.3f}"
              f"{100 * total / total_mw:>7.1f}%")
    sums = [sum(row[1][column] for row in rows) for column in range(5)]
    print(f"{'sum':<28}{sums[0]:>8,}{sums[1]:>10.3f}{sums[2]:>10.3f}{sums[3]:>9.3f}{sums[4]:>10.3f}{sum(sums[1:]):>10.3f}"
          f"{100 * sum(sums[1:]) / total_mw:>7.1f}%")
    print()
    return sum(sums[1:])


def accumulate(rows, key, internal, switching, leakage, estimate=0.0):
    row = rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    row[0] += 1
    row[1] += internal * 1e3
    row[2] += switching * 1e3
    row[3] += leakage * 1e3
    row[4] += estimate


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group, unit and macro")
    parser.add_argument("signoff", type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--activity", type=Path)
    parser.add_argument("--limits", type=Path, default=Path(__file__).resolve().parent.parent / "signoff" / "catboat_pmi.limits.toml")
    args = parser.parse_args()
    folder = args.signoff

    report_path = need(folder / "report.json")
    try:
        figures = json.loads(report_path.read_text())["figures"]
        power_mw = float(figures["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report_path}: no power_mw figure ({error})")
    cells = read_instances(folder / "power" / "instances.tsv")

    # Fill and tap cells carry no power and are not in the netlist, so only the DEF can tell that rows are lost
    placed = placed_count(folder / "layout" / "final.def")
    if placed != len(cells):
        fail(f"power table has {len(cells):,} instances, the layout places {placed:,}")
    estimates = read_estimates(args.limits)
    activity = read_activity(args.activity or folder / "activity" / "activity.tcl")
    netlist = read_netlist(args.netlist or folder / "layout" / "final.v")
    energy = macro_clock_energy(sorted((folder / "power").glob("macro*.lib")))

    # Totals against report.json
    estimate_of = {name: estimates.get(master, 0.0) if master.startswith("fakeram") else 0.0 for name, (master, *_) in cells.items()}
    computed = sum(internal + switching + leakage for _, internal, switching, leakage in cells.values()) * 1e3 + sum(estimate_of.values())
    missing = sorted({cells[name][0] for name in cells if cells[name][0].startswith("fakeram") and cells[name][0] not in estimates})
    if missing:
        fail(f"{args.limits}: no macro_mw for {', '.join(missing)}")
    if abs(computed - power_mw) > TOLERANCE * power_mw:
        fail(f"table and estimates give {computed:.3f} mW, report.json power_mw is {power_mw:.3f} mW")

    # Groups
    groups = {}
    labels = {"clock": "clock network", "register": "registers", "combinational": "combinational logic",
              "macro": "SRAM macros, Liberty"}
    for name, (master, internal, switching, leakage) in cells.items():
        accumulate(groups, labels[group_of(name, master)], internal, switching, leakage)
    macros = [name for name, (master, *_) in cells.items() if master.startswith("fakeram")]
    groups["SRAM macros, estimate"] = [0, 0.0, 0.0, 0.0, sum(estimate_of[name] for name in macros)]
    order = ["clock network", "registers", "combinational logic", "SRAM macros, Liberty", "SRAM macros, estimate"]
    print(f"Power of {folder} against report.json power_mw {power_mw:.3f} mW\n")
    table("Power by group (mW)", [(label, groups.get(label, [0, 0.0, 0.0, 0.0, 0.0])) for label in order], power_mw)

    reported = {"clock network": "clock_power_mw", "registers": "sequential_power_mw", "combinational logic": "combinational_power_mw"}
    print("Groups against report.json (mW)")
    for label, key in reported.items():
        if key in figures:
            print(f"{label:<28}{sum(groups[label][1:]):>10.3f}{float(figures[key]):>10.3f}")
    if "macro_power_mw" in figures:
        both = sum(groups["SRAM macros, Liberty"][1:]) + sum(groups["SRAM macros, estimate"][1:])
        print(f"{'SRAM macros, both parts':<28}{both:>10.3f}{float(figures['macro_power_mw']):>10.3f}")
    print()

    # Units
    unit = attribute(cells, netlist)
    units = {}
    for name, (master, internal, switching, leakage) in cells.items():
        accumulate(units, unit[name] or "unattributed", internal, switching, leakage, estimate_of[name])
    rows = sorted(units.items(), key=lambda item: -sum(item[1][1:]))
    table("Power by unit (mW)", rows, power_mw)
    named = sum(1 for name in cells if "." in name)
    prefixed = sum(units.get(label, [0])[0] for label in ("clock tree", "spare cells", "physical cells"))
    open_cells = units.get("unattributed", [0, 0.0, 0.0, 0.0, 0.0])
    connected = len(cells) - named - prefixed - open_cells[0]
    connected_mw = sum(sum(cells[name][1:]) for name in cells if unit[name] and "." not in name
                       and unit[name] not in ("clock tree", "spare cells", "physical cells")) * 1e3
    print(f"{named:,} cells carry their unit in their name and {prefixed:,} are placed by their name prefix "
          f"(physical cells are those outside the netlist).")
    print(f"{connected:,} cells ({connected_mw:.3f} mW) take the unit of their connections, "
          f"{open_cells[0]:,} cells ({sum(open_cells[1:]):.3f} mW) stay unattributed.\n")

    # Macros
    print("SRAM macros: clock pin power against chip enable duty")
    print(f"{'instance':<58}{'internal':>10}{'clock pin':>10}{'ce duty':>9}{'ce idle':>9}")
    totals = [0.0, 0.0, 0.0]
    for name in sorted(macros):
        master, internal, *_ = cells[name]
        if master not in energy:
            fail(f"no clk pin energy for {master} in the power folder's macro Liberty")
        toggles, _ = activity.get(f"{name}.clk", (None, None))
        enable = activity.get(f"{name}.ce_in")
        if toggles is None or enable is None:
            fail(f"no activity on {name}.clk or {name}.ce_in")
        clock_mw = energy[master] * 1e-12 * toggles * 1e3
        if clock_mw > internal * 1e3 * (1 + TOLERANCE):
            fail(f"{name}: clock pin power {clock_mw:.3f} mW exceeds its internal power")
        idle = clock_mw * (1 - enable[1])
        totals = [totals[0] + internal * 1e3, totals[1] + clock_mw, totals[2] + idle]
        print(f"{name:<58}{internal * 1e3:>10.3f}{clock_mw:>10.3f}{enable[1]:>9.4f}{idle:>9.3f}")
    print(f"{'sum':<58}{totals[0]:>10.3f}{totals[1]:>10.3f}{'':>9}{totals[2]:>9.3f}")
    print("(mW; ce idle is the clock pin power on cycles without ce_in, clock pin x (1 - duty))")


if __name__ == "__main__":
    main()
