#!/usr/bin/env python3
# ============================================================================
# hold_classes.py   Worst hold endpoints of a sign-off run by class
# ============================================================================
"""Usage: hold_classes.py SIGNOFF_DIR [--corner FF] [--count 20] [--report FILE]

Reads the timing tables that the sign-off command wrote for each mode at one
corner (SIGNOFF_DIR/timing/MODE/CORNER/sta.tsv) and lists the worst hold
endpoints with their slack and class:

  scan        the endpoint is a scan input (SI), or a scan port starts or ends it
  cross-rate  the start and end flip-flops are clocked by different clocks
  bank        one end is an SRAM pin or a register of a bank's channel
              (coef_bank, estimate_buffer, energy_buffer), as on the paths
              between the banks and the lanes
  other       the rest, input ports among them

A missing table, a table without hold rows or a row that does not parse
ends the script with exit status 1."""

import argparse
import os
import sys

BANK_UNITS = ("u_coef_bank.", "u_estimate_buffer.", "u_energy_buffer.")


def fail(message):
    sys.exit(f"hold_classes: FAIL, {message}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no timing table {path}")
    clocks = {}
    paths = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    fail(f"{path} line {number}: sink row of {len(fields)} fields")
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[1] == "min":
                if len(fields) != 7:
                    fail(f"{path} line {number}: hold row of {len(fields)} fields")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{path} line {number}: slack '{fields[4]}' is no number")
                paths.append((slack, fields[2], fields[5], fields[6]))
    if not paths:
        fail(f"{path} has no hold rows")
    return clocks, paths


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def classify(check, endpoint, startpoint, clocks):
    ports = (startpoint, endpoint)
    if endpoint.endswith("/SI") or any(name.startswith(("scan_in", "scan_out")) for name in ports):
        return "scan"
    start_clock = clocks.get(instance(startpoint))
    end_clock = clocks.get(instance(endpoint))
    if start_clock and end_clock and start_clock != end_clock:
        return "cross-rate"
    if any(unit in name for name in ports for unit in BANK_UNITS) or ".u_macro/" in endpoint \
            or ".u_macro/" in startpoint:
        return "bank"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--report")
    args = parser.parse_args()

    timing = os.path.join(args.signoff_dir, "timing")
    if not os.path.isdir(timing):
        fail(f"no timing folder in {args.signoff_dir}")
    rows = []
    for mode in sorted(os.listdir(timing)):
        clocks, paths = read_table(os.path.join(timing, mode, args.corner, "sta.tsv"))
        for slack, check, endpoint, startpoint in paths:
            rows.append((slack, mode, classify(check, endpoint, startpoint, clocks), endpoint, startpoint))
    rows.sort()

    # An endpoint is listed once, at its worst slack, with the modes that
    # reach that slack.
    endpoints = {}
    for slack, mode, kind, endpoint, startpoint in rows:
        if endpoint not in endpoints:
            endpoints[endpoint] = [slack, [mode], kind, endpoint, startpoint]
        elif abs(endpoints[endpoint][0] - slack) < 0.05:
            endpoints[endpoint][1].append(mode)
    worst = sorted(endpoints.values())[:args.count]
    counts = {}
    for row in worst:
        counts[row[2]] = counts.get(row[2], 0) + 1
    lines = [f"Worst {len(worst)} hold endpoints at {args.corner}, all modes ({args.signoff_dir})",
             "classes: " + ", ".join(f"{name} {counts.get(name, 0)}" for name in ("bank", "cross-rate", "scan", "other")),
             "",
             f"{'slack ps':>9}  {'modes':<11} {'class':<11} endpoint <- startpoint"]
    for slack, modes, kind, endpoint, startpoint in worst:
        lines.append(f"{slack:9.1f}  {'/'.join(modes):<11} {kind:<11} {endpoint} <- {startpoint}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
