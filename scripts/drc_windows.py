#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   Windows of the die that DRC draws have run
# ============================================================================
"""The sign-off's DRC runs its deck on a draw of the die's windows, each
clipped with a margin to window*.gds in its drc folder. The die is cut into
columns and rows of about 10 um (47 by 10 for release 1.2's die, 48 by 10
for the earlier one). A window is found from the routing wires that its clip
holds. Run with $PYTHON_EXE, which has the klayout module.

    drc_windows.py [--die W H] [--def FINAL_DEF] DRC_FOLDER...

Prints each draw's windows as column.row and how many of the die's windows
the draws have covered together, with those not yet run, and with a DEF
says whether each window not run holds a macro, a channel or logic."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as kdb

WINDOW = 10.0
MACRO_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)}


# The clip keeps every shape that touches the window whole, so a window's
# columns are bounded by its vertical routing layers and its rows by the
# horizontal ones (GDS layers M2 20, M3 30, M4 40, M5 50, M6 60, M7 70). Of
# those, the layer that spans most of the window is taken: over a macro one
# layer may hold only a sliver at the window's edge, which in run pass21
# put a macro window in its neighbour's column.
VERTICAL = (30, 50, 70)
HORIZONTAL = (20, 40, 60)


def window_of(path, pitch_x, pitch_y):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = kdb.Region(top.begin_shapes_rec(index))
        if info.datatype == 0 and not region.is_empty():
            boxes[info.layer] = region.bbox().to_dtype(layout.dbu)
    across = max((boxes[layer] for layer in VERTICAL if layer in boxes), key=lambda box: box.width(),
                 default=None)
    along = max((boxes[layer] for layer in HORIZONTAL if layer in boxes), key=lambda box: box.height(),
                default=None)
    if across is None or along is None:
        sys.exit(f"drc_windows: no routing layer in {path}")
    return int(across.center().x // pitch_x), int(along.center().y // pitch_y)


# Macro outlines from the DEF, to say what a window holds
def macros_of(path):
    boxes = []
    with open(path) as handle:
        for line in handle:
            match = re.search(r"\s(fakeram\S*)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)", line)
            if match:
                width, height = MACRO_SIZES[match.group(1)]
                x, y = int(match.group(2)) / 1000, int(match.group(3)) / 1000
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"drc_windows: no macro in {path}")
    return boxes


def holds(column, row, pitch_x, pitch_y, macros):
    x, y = (column + 0.5) * pitch_x, (row + 0.5) * pitch_y
    if any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macros):
        return "macro"
    row_top = max(box[3] for box in macros)
    row_east = max(box[2] for box in macros)
    return "channel" if y <= row_top and x <= row_east else "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--die", nargs=2, type=float, default=(462.348, 94.23))
    parser.add_argument("--def", dest="def_file", help="final DEF, to say what each window not run holds")
    args = parser.parse_args()
    COLUMNS = math.ceil(args.die[0] / WINDOW)
    ROWS = math.ceil(args.die[1] / WINDOW)
    pitch_x = args.die[0] / COLUMNS
    pitch_y = args.die[1] / ROWS

    covered = set()
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")),
                       key=lambda path: int(os.path.basename(path)[6:-4]))
        if not paths:
            sys.exit(f"drc_windows: no window*.gds in {folder}")
        windows = [window_of(path, pitch_x, pitch_y) for path in paths]
        if len(set(windows)) != len(windows):
            sys.exit(f"drc_windows: two clips of {folder} map to one window")
        new = set(windows) - covered
        covered |= set(windows)
        listed = " ".join(f"{column}.{row}" for column, row in sorted(windows))
        print(f"{folder}: {len(windows)} windows, {len(new)} not in an earlier draw")
        print(f"  {listed}")

    remaining = [(column, row) for column in range(COLUMNS) for row in range(ROWS)
                 if (column, row) not in covered]
    print(f"covered {len(covered)} of {COLUMNS * ROWS} windows; {len(remaining)} not run")
    if remaining:
        print("  " + " ".join(f"{column}.{row}" for column, row in remaining))
    if remaining and args.def_file:
        macros = macros_of(args.def_file)
        kinds = {}
        for column, row in remaining:
            kinds.setdefault(holds(column, row, pitch_x, pitch_y, macros), []).append(f"{column}.{row}")
        for kind in ("macro", "channel", "logic"):
            print(f"not run, {kind}: {len(kinds.get(kind, []))}")
            if kinds.get(kind):
                print("  " + " ".join(kinds[kind]))


if __name__ == "__main__":
    main()
