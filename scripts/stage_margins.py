# ============================================================================
# stage_margins.py   Setup and hold margin at each stage of a build
# ============================================================================

import argparse
import os
import re
import sys

DESIGN = "catboat_pmi"

# ----------------------------------------------------------------------------
# Where each stage writes its figures
# ----------------------------------------------------------------------------
# Each entry names a file under the build folder and the figure that it
# holds. Placement times an ideal clock at the slow corner only, so it gives
# no fast-corner hold. The routed database's fast hold is measured by the
# ECO's hold session before it repairs anything. An ECO round gives its
# figures before its route (on the estimate of its changes) and routed (on
# its own extraction).
STAGES = [
    ("placement", {
        "setup_ss": ("logs/detail_place.log", "max"),
        "hold_ss": ("reports/placed_hold_paths.txt", "path"),
    }),
    ("cts", {
        "setup_ss": ("reports/cts_slack.txt", "max"),
        "hold_ss": ("reports/cts_slack.txt", "min"),
        "hold_ff": ("reports/cts_hold_fast.txt", "min"),
    }),
    ("groute", {
        "setup_ss": ("reports/groute_slack.txt", "max"),
        "hold_ss": ("reports/groute_slack.txt", "min"),
        "hold_ff": ("reports/groute_hold_fast.txt", "min"),
    }),
    ("route", {
        "setup_ss": ("reports/route_slack.txt", "max"),
        "hold_ss": ("reports/route_slack.txt", "min"),
        "hold_ff": ("reports/eco_hold_fast_before.txt", "min"),
    }),
    ("eco", {
        "setup_ss": ("reports/eco_slack.txt", "max"),
        "hold_ss": ("reports/eco_slack.txt", "min"),
        "hold_ff": ("reports/eco_hold_fast.txt", "min"),
    }),
    ("eco routed", {
        "setup_ss": ("reports/eco_routed_slack.txt", "max"),
        "hold_ss": ("reports/eco_routed_slack.txt", "min"),
        "hold_ff": ("reports/eco_routed_hold_fast.txt", "min"),
    }),
    ("eco2", {
        "setup_ss": ("reports/eco2_slack.txt", "max"),
        "hold_ss": ("reports/eco2_slack.txt", "min"),
        "hold_ff": ("reports/eco2_hold_fast.txt", "min"),
    }),
    ("eco2 routed", {
        "setup_ss": ("reports/eco2_routed_slack.txt", "max"),
        "hold_ss": ("reports/eco2_routed_slack.txt", "min"),
        "hold_ff": ("reports/eco2_routed_hold_fast.txt", "min"),
    }),
    ("final", {
        "setup_ss": (f"views/{DESIGN}_SS_slack.txt", "max"),
        "hold_ss": (f"views/{DESIGN}_SS_slack.txt", "min"),
        "hold_ff": (f"views/{DESIGN}_FF_slack.txt", "min"),
    }),
]
COLUMNS = ["setup_ss", "hold_ss", "hold_ff"]
HEADINGS = {"setup_ss": "Setup SS", "hold_ss": "Hold SS", "hold_ff": "Hold FF"}

WORST = re.compile(r"^worst slack (max|min) (-?[0-9.]+)\s*$")
PATH_SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def figure(path, kind):
    """The figure of a report, or the reason that it has none."""
    if not os.path.exists(path):
        return None, "missing"
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if kind == "path":
        slacks = [float(match.group(1)) for match in map(PATH_SLACK.match, lines) if match]
        if not slacks:
            return None, "no path slack"
        return min(slacks), None
    found = None
    for line in lines:
        match = WORST.match(line)
        if match and match.group(1) == kind:
            found = float(match.group(2))
    if found is None:
        return None, f"no 'worst slack {kind}' line"
    return found, None


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold slack at each stage of a build")
    parser.add_argument("build", help="build folder (BUILD_DIR)")
    parser.add_argument("--last", choices=[name for name, _ in STAGES], default="final",
                        help="last stage that the build has reached")
    args = parser.parse_args()

    if not os.path.isdir(args.build):
        print(f"stage_margins: {args.build} is no folder")
        return 1

    # ------------------------------------------------------------------------
    # Figures by stage
    # ------------------------------------------------------------------------
    rows = []
    problems = []
    for name, sources in STAGES:
        row = {"stage": name}
        for column in COLUMNS:
            if column not in sources:
                row[column] = "."
                continue
            relative, kind = sources[column]
            value, reason = figure(os.path.join(args.build, relative), kind)
            if value is None:
                row[column] = "?"
                problems.append(f"{name}: {HEADINGS[column]} from {relative}: {reason}")
            else:
                row[column] = f"{value:.1f}"
        rows.append(row)
        if name == args.last:
            break

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------
    print(f"Worst slack in ps by stage, {args.build}")
    print("Constraints: constraints/flow.sdc up to eco2 routed (the func mode with scan_en left free), "
          "constraints/views.sdc on the final row")
    print("Left out: the shift mode (constraints/shift.sdc: 10 ns clocks, scan_en high, rpt_clk on every clk edge) "
          "and the TT corner, which the sign-off times")
    print(f"{'Stage':<12}  " + "  ".join(f"{HEADINGS[column]:>9}" for column in COLUMNS))
    for row in rows:
        print(f"{row['stage']:<12}  " + "  ".join(f"{row[column]:>9}" for column in COLUMNS))
    for problem in problems:
        print(f"FAILED: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
