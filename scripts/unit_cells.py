#!/usr/bin/env python3
# ============================================================================
# unit_cells.py   Cell count and area of each unit
# ============================================================================
"""Reads the statistics of a synthesis that keeps the units apart
(make synth SYNTH_UNITS=1) and prints cells and area by unit. Wrappers count
with the unit that holds them, and macros are left out."""

import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^=== (\S+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
AREA = re.compile(r"Chip area for module '\\(\S+)': ([\d.]+)")
MACRO = re.compile(r"^\s+(\d+)\s+([\d.E+]+)\s+(fakeram\S*)$")


def unit_of(path):
    """u_pursuit.u_table_gate -> pursuit, u_mac_array.g_lane[2].u_lane -> mac_lane"""
    parts = path.split(".")
    if len(parts) < 2:
        return "top level"
    if parts[1] == "u_mac_array" and len(parts) > 2:
        return "mac_lane"
    name = re.sub(r"\[\d+\]", "", parts[1])
    return re.sub(r"^(u|g)_", "", name)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py SYNTH_STAT")
    cells = {}
    area = {}
    macros = defaultdict(int)
    macro_area = defaultdict(float)
    module = None
    for line in open(sys.argv[1]):
        if line.startswith("=== design hierarchy"):
            break
        match = MODULE.match(line)
        if match:
            module = match.group(1)
            continue
        match = CELLS.match(line)
        if match and module:
            cells[module] = int(match.group(1))
            continue
        match = MACRO.match(line)
        if match and module:
            macros[module] += int(match.group(1))
            macro_area[module] += float(match.group(2))
            continue
        match = AREA.search(line)
        if match:
            area[match.group(1)] = float(match.group(2))
    if not cells or set(cells) != set(area):
        sys.exit("unit_cells: statistics incomplete or unparsed")

    units = defaultdict(lambda: [0, 0.0, 0])
    for module, count in cells.items():
        if "$" in module:
            path = module.split("$", 1)[1]
        else:
            path = module
        # The top module's own cells, without its submodules
        unit = unit_of(path)
        units[unit][0] += count - macros[module]
        units[unit][1] += area[module] - macro_area[module]
        units[unit][2] += 1 if unit == "mac_lane" and path.endswith("u_lane") else 0
    top = [m for m in cells if "$" not in m]
    if len(top) != 1:
        sys.exit("unit_cells: no single top module")

    total_cells = 0
    total_area = 0.0
    print(f"{'Unit':<18}{'Cells':>10}{'Area um2':>12}")
    for unit, (count, unit_area, lanes) in sorted(units.items(), key=lambda item: -item[1][0]):
        label = f"{unit} x{lanes}" if lanes else unit
        print(f"{label:<18}{count:>10,}{unit_area:>12,.0f}")
        total_cells += count
        total_area += unit_area
    print(f"{'Sum':<18}{total_cells:>10,}{total_area:>12,.0f}")


if __name__ == "__main__":
    main()
