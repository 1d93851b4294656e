#!/usr/bin/env python3
# ============================================================================
# congestion_map.py   Routing demand map from the global route's segments
# ============================================================================
"""Usage: congestion_map.py SEGMENTS --die W H [--bin 5] --png FILE --report FILE

Reads the segments that the global route stage writes (groute_segments.txt)
and maps the wire on each routing layer into square bins. A bin's usage on a
layer is its wire length over the length of the layer's tracks in the bin,
less the share of those tracks that the global router takes away for pins,
power and blockages. The map shows, for each bin, the highest usage of any
layer from M2 to M7, from white (0) through yellow to red (100% and more).
The report lists the worst bins and the mean usage of each region of the
floorplan. A file that does not parse ends the script with exit status 1."""

import argparse
import struct
import sys
import zlib

# Track pitch in um in the preferred direction, and the global router's
# resource reduction in runs pass13 and out2
PITCH = {"M2": 0.27 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
REDUCTION = {"M2": 0.5243, "M3": 0.3843, "M4": 0.2442, "M5": 0.2637, "M6": 0.2274, "M7": 0.2261}
HORIZONTAL = {"M2", "M4", "M6"}
DBU = 1000


def fail(message):
    sys.exit(f"congestion_map: FAIL, {message}")


def read_segments(path, bins_x, bins_y, size):
    wire = {layer: [[0.0] * bins_x for _ in range(bins_y)] for layer in PITCH}
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    count = 0
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                if len(fields) == 1 or line.strip() in ("(", ")"):
                    continue
                fail(f"{path} line {number} does not parse: {line.strip()}")
            x1, y1, layer1, x2, y2, layer2 = fields
            if layer1 != layer2 or layer1 not in PITCH:
                continue
            x1, y1, x2, y2 = (int(value) / DBU for value in (x1, y1, x2, y2))
            count += 1
            spread(wire[layer1], x1, y1, x2, y2, size, bins_x, bins_y)
    if not count:
        fail(f"{path} has no wire segment")
    return wire


def spread(grid, x1, y1, x2, y2, size, bins_x, bins_y):
    if y1 == y2:
        row = min(int(y1 / size), bins_y - 1)
        low, high = sorted((x1, x2))
        column = int(low / size)
        while low < high and column < bins_x:
            edge = min(high, (column + 1) * size)
            grid[row][column] += edge - low
            low = edge
            column += 1
    else:
        column = min(int(x1 / size), bins_x - 1)
        low, high = sorted((y1, y2))
        row = int(low / size)
        while low < high and row < bins_y:
            edge = min(high, (row + 1) * size)
            grid[row][column] += edge - low
            low = edge
            row += 1


def colour(value):
    value = max(0.0, min(value, 1.0))
    if value < 0.5:
        return (255, 255, int(255 * (1 - 2 * value)))
    return (255, int(255 * (2 - 2 * value)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("segments")
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--bin", type=float, default=5.0)
    parser.add_argument("--row-east", type=float, required=True, help="east end of the macro row, um")
    parser.add_argument("--band-south", type=float, required=True, help="south edge of the logic band, um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    width, height = args.die
    size = args.bin
    bins_x, bins_y = int(width / size) + 1, int(height / size) + 1
    wire = read_segments(args.segments, bins_x, bins_y, size)

    usage = [[0.0] * bins_x for _ in range(bins_y)]
    worst_layer = [[""] * bins_x for _ in range(bins_y)]
    for layer, grid in wire.items():
        tracks = size / PITCH[layer] * (1 - REDUCTION[layer])
        for row in range(bins_y):
            for column in range(bins_x):
                value = grid[row][column] / (tracks * size)
                if value > usage[row][column]:
                    usage[row][column] = value
                    worst_layer[row][column] = layer

    scale = 4
    pixels = []
    for row in reversed(range(bins_y)):
        line = [colour(usage[row][column]) for column in range(bins_x) for _ in range(scale)]
        pixels.extend([line] * scale)
    write_png(args.png, pixels, bins_x * scale, bins_y * scale)

    def region(column, row):
        x, y = (column + 0.5) * size, (row + 0.5) * size
        if x >= args.row_east:
            return "east end"
        return "band" if y >= args.band_south else "macro row and channels"

    sums = {}
    for row in range(bins_y):
        for column in range(bins_x):
            total, count = sums.get(region(column, row), (0.0, 0))
            sums[region(column, row)] = (total + usage[row][column], count + 1)
    cells = sorted(((usage[row][column], column, row) for row in range(bins_y) for column in range(bins_x)),
                   reverse=True)
    lines = [f"Routing usage in {size:g} um bins, highest layer of M2 to M7 ({args.segments})", ""]
    for name in ("band", "east end", "macro row and channels"):
        total, count = sums.get(name, (0.0, 1))
        lines.append(f"{name:<24} mean {100 * total / count:5.1f}% over {count} bins")
    over = sum(1 for value, _, _ in cells if value >= 0.9)
    lines += [f"bins at 90% or more: {over}", "", "worst bins (x, y of the bin's centre in um):"]
    for value, column, row in cells[:15]:
        lines.append(f"  {100 * value:5.1f}%  {worst_layer[row][column]}  ({(column + 0.5) * size:6.1f}, "
                     f"{(row + 0.5) * size:5.1f})  {region(column, row)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
