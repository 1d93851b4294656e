#!/usr/bin/env python3
# ============================================================================
# register_groups.py   Flip-flops of each unit by register group
# ============================================================================
"""Reads the netlist of a synthesis that keeps the units apart
(make synth SYNTH_UNITS=1) and counts its flip-flops by unit and by RTL
register, with bit and array indices dropped. With a second netlist it
prints both side by side."""

import argparse
import re
import sys
from collections import Counter

MODULE = re.compile(r"^module (\S+)")
FLOP = re.compile(r"^\s+(DFF\w+|SDF\w+)\s+(\S+)")


def unit_of(module):
    r"""\pursuit$catboat_pmi.u_pursuit -> pursuit"""
    name = module.lstrip("\\").split("$")[0]
    return name


def group_of(instance):
    r"""\g_queue[3].entry[17]$_DFF_P_ -> g_queue.entry"""
    name = instance.lstrip("\\")
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def count(path):
    flops = Counter()
    module = None
    for line in open(path):
        found = MODULE.match(line)
        if found:
            module = unit_of(found.group(1))
            continue
        found = FLOP.match(line)
        if found and module:
            flops[(module, group_of(found.group(2)))] += 1
    if not flops:
        sys.exit(f"register_groups: no flip-flop found in {path}")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--against", help="netlist of the design compared")
    parser.add_argument("--units", nargs="*", help="units to print")
    parser.add_argument("--least", type=int, default=1,
                        help="leave out groups under this many flip-flops")
    args = parser.parse_args()

    now = count(args.netlist)
    before = count(args.against) if args.against else Counter()
    keys = sorted(set(now) | set(before),
                  key=lambda key: (key[0], -max(now[key], before[key]), key[1]))
    units = args.units or sorted({key[0] for key in keys})

    header = f"{'Unit':<18} {'Register':<28} {'Flops':>7}"
    if args.against:
        header += f" {'Before':>7} {'Change':>7}"
    print(header)
    for unit in units:
        shown_now = shown_before = 0
        for key in keys:
            if key[0] != unit:
                continue
            shown_now += now[key]
            shown_before += before[key]
            if max(now[key], before[key]) < args.least:
                continue
            line = f"{unit:<18} {key[1]:<28} {now[key]:>7,}"
            if args.against:
                line += f" {before[key]:>7,} {now[key] - before[key]:>+7,}"
            print(line)
        line = f"{unit:<18} {'(all)':<28} {shown_now:>7,}"
        if args.against:
            line += f" {shown_before:>7,} {shown_now - shown_before:>+7,}"
        print(line)


if __name__ == "__main__":
    main()
