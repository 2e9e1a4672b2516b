#!/usr/bin/env python3
"""Map of the global route's overflow over the die, as a PPM picture.

Reads the router's congestion report (the overflowing gcell edges it lists, worst first) and the DEF for the die
and the macros. Each 10 um square is coloured by the overflow listed in it, from yellow to red; macros are grey.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True, help="LEF of the macros, for their sizes")
parser.add_argument("--report", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--grid", type=float, default=10.0, help="um a square")
args = parser.parse_args()

sizes = {}
current = None
for line in open(args.lef):
    found = re.match(r"\s*MACRO\s+(\S+)", line)
    if found:
        current = found.group(1)
    found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
    if found and current:
        sizes[current] = (float(found.group(1)), float(found.group(2)))

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
macros = []
for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))

columns = int((die[2] - die[0]) / args.grid) + 1
rows = int((die[3] - die[1]) / args.grid) + 1
overflow = [[0] * columns for _ in range(rows)]
found = re.findall(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(args.report).read())
if not found:
    sys.exit(f"congestion map: no overflow listed in {args.report}")
for amount, x1, y1, x2, y2 in found:
    column = min(columns - 1, int((float(x1) + float(x2)) / 2 / args.grid))
    row = min(rows - 1, int((float(y1) + float(y2)) / 2 / args.grid))
    overflow[row][column] += int(amount)
peak = max(max(row) for row in overflow)

pixels = bytearray()
for row in reversed(range(rows)):
    y = (row + 0.5) * args.grid
    for column in range(columns):
        x = (column + 0.5) * args.grid
        value = overflow[row][column]
        if value:
            share = min(1.0, value / (0.5 * peak))
            pixels += bytes((255, int(230 * (1 - share)), 0))
        elif any(a <= x <= c and b <= y <= d for a, b, c, d in macros):
            pixels += bytes((110, 110, 110))
        else:
            pixels += bytes((30, 30, 40))
with open(args.out, "wb") as out:
    out.write(f"P6 {columns} {rows} 255\n".encode() + bytes(pixels))
print(f"congestion map: {len(found)} overflowing edges, peak {peak} in a {args.grid:g} um square")
