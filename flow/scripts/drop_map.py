#!/usr/bin/env python3
# =============================================================================
# drop_map.py : static IR drop map from a sign-off voltage report
# =============================================================================

# Run as:  python3 drop_map.py VOLTAGE.csv NET OUT.png [--supply 0.7] [--bin 2]
# VOLTAGE.csv is the per-pin voltage report of sign-off's ir check. Each pixel
# block shows the worst drop of the pins in one bin, from blue (none) to red
# (the worst of the map), with a colour bar on the right.

import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def colour(fraction):
    stops = [(0.0, (0, 0, 160)), (0.25, (0, 160, 255)), (0.5, (0, 200, 0)),
             (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(int(a + step * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, image):
    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

    rows = b"".join(b"\x00" + row.tobytes() for row in image)
    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("net", choices=["VDD", "VSS"])
    parser.add_argument("picture")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=2.0)
    args = parser.parse_args()

    # Pin voltages
    points = []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = args.supply - voltage if args.net == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"drop_map: no pin voltages in {args.voltages}")

    # Worst drop per bin
    width = max(x for x, _, _ in points)
    height = max(y for _, y, _ in points)
    columns = int(width / args.bin) + 1
    rows = int(height / args.bin) + 1
    grid = np.full((rows, columns), np.nan)
    for x, y, drop in points:
        row, column = int(y / args.bin), int(x / args.bin)
        if np.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    worst = np.nanmax(grid)
    if worst <= 0:
        sys.exit("drop_map: no drop in the report")

    # Picture, north up
    scale = 2
    image = np.full((rows * scale, columns * scale + 40, 3), 225, dtype=np.uint8)
    for row in range(rows):
        for column in range(columns):
            if not np.isnan(grid[row, column]):
                top = (rows - 1 - row) * scale
                image[top:top + scale, column * scale:(column + 1) * scale] = \
                    colour(grid[row, column] / worst)
    for line in range(rows * scale):
        image[line, columns * scale + 10:columns * scale + 30] = colour(1 - line / (rows * scale))
    write_png(args.picture, image)

    print(f"drop_map: {args.net} worst {worst * 1000:.2f} mV "
          f"({worst / args.supply * 100:.2f}%), the red end of the scale")


if __name__ == "__main__":
    main()
