#!/usr/bin/env python3
# ============================================================================
# gds_same.py   Two GDS files equal apart from their dates
# ============================================================================
"""Compares two GDS streams record by record, leaving out the dates that
BGNLIB and BGNSTR carry, and exits 1 when any other record differs.

    gds_same.py FIRST.gds SECOND.gds"""

import sys

DATED = (b"\x01\x02", b"\x05\x02")


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    index = 0
    while index < len(data):
        length = int.from_bytes(data[index:index + 2], "big")
        if length < 4:
            break
        kind = data[index + 2:index + 4]
        yield kind, b"" if kind in DATED else data[index + 4:index + length]
        index += length


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first = list(records(sys.argv[1]))
    second = list(records(sys.argv[2]))
    differing = sum(1 for a, b in zip(first, second) if a != b) + abs(len(first) - len(second))
    print(f"gds_same: {len(first)} and {len(second)} records, {differing} differ apart from the dates")
    sys.exit(0 if differing == 0 and first else 1)


if __name__ == "__main__":
    main()
