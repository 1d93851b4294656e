#!/usr/bin/env python3
# ============================================================================
# gcell_use.py   Usage of the clock and signal layers in boxes of the layout
# ============================================================================
"""Usage: gcell_use.py DUMP [DUMP ...]

Reads the dumps of gcell_dump.tcl and prints, for each box below and for M4,
M5 and M6, the share of the global route's capacity in use and the share of
gcells used to their last track. The boxes are those of run pass17's detour
of clk_mid_53_out (um): its pins' box, the column it took north, the middle
of the logic band and the whole band."""

import sys

GCELL = 0.57
BOXES = [
    ("pins of clk_mid_53_out", 233.7, 262.2, 44.5, 54.7),
    ("detour column", 249.0, 262.0, 54.7, 93.2),
    ("middle of the band", 217.0, 262.0, 42.0, 93.2),
    ("whole band", 1.0, 461.0, 42.0, 93.2),
]


def load(path):
    grid = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                grid[(fields[0], int(fields[1]))] = [tuple(map(int, cell.split("/"))) for cell in fields[2:]]
            except (IndexError, ValueError):
                sys.exit(f"gcell_use: FAIL, unparsed line {number} of {path}")
    return grid


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        grid = load(path)
        for name, x0, x1, y0, y1 in BOXES:
            for layer in ("M4", "M5", "M6"):
                capacity = usage = full = count = 0
                for y in range(int(y0 / GCELL), int(y1 / GCELL) + 1):
                    for x in range(int(x0 / GCELL), int(x1 / GCELL) + 1):
                        cap, use = grid[(layer, y)][x]
                        if cap == 0:
                            continue
                        capacity += cap
                        usage += use
                        count += 1
                        full += use >= cap
                print(f"{path:24s} {name:24s} {layer}  used {100 * usage / capacity:5.1f}%"
                      f"  full gcells {100 * full / count:5.1f}%")


if __name__ == "__main__":
    main()
