#!/usr/bin/env python3
# ============================================================================
# drc_windows.py   Windows of the die that DRC draws have run
# ============================================================================
"""The sign-off's DRC runs its deck on a draw of the die's windows, each
clipped with a margin to window*.gds in its drc folder. The die is cut into
48 columns and 10 rows of about 10 um. A window is found from the routing
wires that its clip holds. Run with $PYTHON_EXE, which has the klayout module.

    drc_windows.py [--die W H] DRC_FOLDER...

Prints each draw's windows as column.row and how many of the 480 the
draws have covered together, with those not yet run."""

import argparse
import glob
import os
import sys

import klayout.db as kdb

COLUMNS = 48
ROWS = 10


# The clip keeps every shape that touches the window whole, so a window's
# columns are bounded by its vertical routing layers and its rows by the
# horizontal ones (GDS layers M2 20, M3 30, M4 40, M5 50, M6 60, M7 70).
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
    across = next((boxes[layer] for layer in VERTICAL if layer in boxes), None)
    along = next((boxes[layer] for layer in HORIZONTAL if layer in boxes), None)
    if across is None or along is None:
        sys.exit(f"drc_windows: no routing layer in {path}")
    return int(across.center().x // pitch_x), int(along.center().y // pitch_y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--die", nargs=2, type=float, default=(477.306, 97.2))
    args = parser.parse_args()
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


if __name__ == "__main__":
    main()
