#!/usr/bin/env python3
# ============================================================================
# windows.py   DRC windows that the change's wires and spares touch
# ============================================================================

import argparse
import re
import sys

COLUMNS = 47
ROWS = 10


def main():
    parser = argparse.ArgumentParser(description="List the DRC windows (column.row) that hold the "
                                                 "changed nets' wires and the used spares")
    parser.add_argument("def_file", help="the changed layout's DEF")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("--spares", default="spare_i21_", help="prefix of the used island's cells")
    arguments = parser.parse_args()

    with open(arguments.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    text = open(arguments.def_file).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = int(die.group(3)), int(die.group(4))
    pitch_x, pitch_y = width / COLUMNS, height / ROWS

    windows = {}

    def add(x, y, what):
        key = f"{min(COLUMNS - 1, int(x // pitch_x))}.{min(ROWS - 1, int(y // pitch_y))}"
        windows.setdefault(key, set()).add(what)

    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if match.group(1).startswith(arguments.spares):
            add(int(match.group(3)), int(match.group(4)), "spares")

    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in nets.split(";\n"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in changed:
            continue
        # Patches give offsets from the point before them, which lies in the
        # same window. A point's * repeats the coordinate before it, and
        # every window along a segment counts.
        entry = re.sub(r"RECT \( [-\d ]+ \)", "", entry)
        for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            last = None
            for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", path):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is None:
                    add(*point, "wires")
                else:
                    steps = max(1, int(max(abs(point[0] - last[0]), abs(point[1] - last[1])) // units))
                    for step in range(steps + 1):
                        add(last[0] + (point[0] - last[0]) * step / steps,
                            last[1] + (point[1] - last[1]) * step / steps, "wires")
                last = point
    for key in sorted(windows, key=lambda k: tuple(map(int, k.split(".")))):
        print(key, " ".join(sorted(windows[key])))
    print(f"{len(windows)} windows of {COLUMNS * ROWS}, pitch {pitch_x / units:.3f} x {pitch_y / units:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
