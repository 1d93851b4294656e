#!/usr/bin/env python3
# ============================================================================
# margins.py   Release 1.5's margins on the changed layout
# ============================================================================

import argparse
import json
import os
import re
import sys

CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
DROP_SHARE_PCT = 2.25
SLEW_VIOLATOR = re.compile(r"^\S+\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)")


def read_report(folder):
    path = os.path.join(folder, "signoff", "report.json")
    with open(path) as handle:
        return json.load(handle)["figures"]


def new_paths(path, kind):
    """The worst slack of the paths through the used spares, from timing.tcl's table.

    In shift mode the scan enable turns the data inputs off, so the paths
    through the count's logic are unconstrained there and only the chain's
    remain."""
    column = 1 if kind == "setup" else 2
    values = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0].startswith("spare_") and fields[column] != "unconstrained":
                values.append(float(fields[column]))
    if not values:
        raise ValueError(f"{path} lists no timed path through a used spare")
    return min(values)


def main():
    parser = argparse.ArgumentParser(description="Compare the changed layout's margins with release 1.5's")
    parser.add_argument("--start", required=True, help="release 1.5's build folder")
    parser.add_argument("--change", required=True, help="the change's build folder")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    rows = []
    faults = []
    try:
        start = read_report(arguments.start)
        change = read_report(arguments.change)
        reports = os.path.join(arguments.change, "reports")

        # Slack of the sign-off in each mode and corner, and the worst of
        # the new paths in the change's own sessions
        for mode in MODES:
            for corner in CORNERS:
                for kind, label in (("setup", "max"), ("hold", "min")):
                    figure = f"{kind}_slack_{mode}_{corner}_ns"
                    before, after = 1000 * start[figure], 1000 * change[figure]
                    own = new_paths(os.path.join(reports, f"seq_{corner}_{mode}_new_paths.txt"), kind)
                    rows.append((f"{kind} {mode} {corner} (ps)", f"{before:.1f}", f"{after:.1f} (new {own:.1f})"))
                    if after < 0 or own < 0:
                        faults.append(f"{kind} {mode} {corner} is {min(after, own):.1f} ps")

        # Slew within 90% of its limit at SS
        for mode in MODES:
            path = os.path.join(reports, f"seq_SS_{mode}_slew_margin.txt")
            with open(path) as handle:
                over = sum(1 for line in handle if SLEW_VIOLATOR.match(line))
            rows.append((f"pins over 90% of the slew limit, {mode} SS", "0", str(over)))
            if over:
                faults.append(f"{over} pins over 90% of the slew limit at SS in {mode}")

        # Drop, skew and the cells
        for figure, label, limit in (("ir_drop_pct", "static drop, worse rail (%)", DROP_SHARE_PCT),
                                     ("clock_skew_ns", "clock skew of the sign-off (ns)", None),
                                     ("placed_cells", "placed cells", None),
                                     ("wire_length_um", "wire length (um)", None),
                                     ("power_mw", "power (mW)", None)):
            rows.append((label, f"{start[figure]:.4g}", f"{change[figure]:.4g}"))
            if limit is not None and change[figure] > limit:
                faults.append(f"{label} {change[figure]:.3f} over {limit}")
        if change["placed_cells"] != start["placed_cells"]:
            faults.append(f"placed cells {start['placed_cells']} became {change['placed_cells']}")
    except (OSError, KeyError, ValueError) as error:
        faults.append(f"a figure could not be read: {error}")

    with open(arguments.report, "w") as handle:
        handle.write(f"{'Figure':<46} {'release 1.5':>12} {'change':>24}\n")
        for label, before, after in rows:
            handle.write(f"{label:<46} {before:>12} {after:>24}\n")
        for fault in faults:
            handle.write(f"FAIL {fault}\n")
        handle.write("FAIL release 1.5's margins not kept\n" if faults else "PASS release 1.5's margins kept\n")
    with open(arguments.report) as handle:
        print(handle.read(), end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
