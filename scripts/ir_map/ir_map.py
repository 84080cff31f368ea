#!/usr/bin/env python3
# IR drop map from a voltage table

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("table", help="NET.voltage.csv of a sign-off run")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--supply", type=float, default=0.7, help="supply voltage")
parser.add_argument("--ground", action="store_true", help="the net is a ground, so drop is the voltage itself")
parser.add_argument("--step", type=float, default=1.0, help="bin size in um")
parser.add_argument("--scale", type=int, default=6, help="pixels per bin")
parser.add_argument("--full-scale-mv", type=float, default=None,
                    help="drop drawn in full red, so that maps before and after a change share one colour scale "
                         "(default: the map's own worst drop); larger drops are drawn red too")
arguments = parser.parse_args()

# Read the pin voltages
print(f"ir_map: reading {arguments.table}")
points = []
with open(arguments.table) as channel:
    for row in csv.DictReader(channel):
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
        except (KeyError, ValueError):
            sys.exit(f"FAIL ir_map: unreadable row {row}")
        drop = voltage if arguments.ground else arguments.supply - voltage
        points.append((x, y, drop))
if not points:
    sys.exit("FAIL ir_map: no voltages in the table")

# Keep the worst drop in each bin
width = int(max(p[0] for p in points) / arguments.step) + 1
height = int(max(p[1] for p in points) / arguments.step) + 1
grid = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column = int(x / arguments.step)
    row = int(y / arguments.step)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop
worst = max(p[2] for p in points)
worst_point = max(points, key=lambda p: p[2])

# Colour from blue (no drop) through green and yellow to red (full scale)
full_scale = worst if arguments.full_scale_mv is None else arguments.full_scale_mv / 1000.0
if full_scale <= 0:
    sys.exit("FAIL ir_map: the colour scale has no range")
def colour(value):
    if value is None:
        return (0, 0, 0)
    t = min(1.0, value / full_scale)
    stops = [(0.0, (40, 40, 160)), (0.33, (40, 170, 60)), (0.66, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]

# Write the PNG, north up
scale = arguments.scale
raw = bytearray()
for row in reversed(range(height)):
    line = bytearray([0])
    for column in range(width):
        line += bytes(colour(grid[row][column])) * scale
    raw += bytes(line) * scale
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b"")
with open(arguments.image, "wb") as channel:
    channel.write(png)
print(f"ir_map: worst drop {1000 * worst:.1f} mV ({100 * worst / arguments.supply:.2f}%) at ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um")
print(f"ir_map: colour scale 0 to {1000 * full_scale:.1f} mV")
print(f"ir_map: wrote {arguments.image}")
