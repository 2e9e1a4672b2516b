#!/usr/bin/env python3
"""Map of the metal-only fix: the spare clusters, the spare cells that the fix takes and the registers it changes."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the base layers' routed DEF")
parser.add_argument("--edits", required=True, help="the fix's pin changes")
parser.add_argument("--out", required=True, help="a PPM picture")
parser.add_argument("--scale", type=float, default=2.0, help="um a pixel")
parser.add_argument("--macro-size", type=float, nargs=2, default=(683.1, 416.54), help="the SRAM's width and height in um")
args = parser.parse_args()

# Cells and die
places = {}
die = None
with open(args.def_file) as layout:
    inside = False
    for line in layout:
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / 1000, numbers[3] / 1000)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / 1000,
                                                            int(match.group(4)) / 1000)
if die is None or not places:
    sys.exit(f"fix map: no die or cells in {args.def_file}")

# Spares taken by each change, from the names of the nets they drive
taken = {}
with open(args.edits) as edits:
    for line in edits:
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#") or len(fields) != 4:
            continue
        kind, inst, _, net = fields
        if kind == "output":
            taken[inst] = net.split("_")[1]
if not taken:
    sys.exit(f"fix map: no spare cells taken in {args.edits}")

COLOURS = {"late": (220, 30, 30), "drop": (30, 120, 220), "timeout": (30, 170, 60), "forced": (200, 120, 0),
           "invalid": (150, 40, 180), "id": (0, 160, 160)}
PATTERNS = {"late": r"u_commit/late_count_q\[", "drop": r"u_commit/fire_drop_count_q\[",
            "timeout": r"u_commit/timeout_count_q\[", "forced": r"u_commit/forced_count_q\[",
            "invalid": r"^invalid_count\[", "id": r"u_regs/data_word\["}

width, height = int(die[0] / args.scale) + 1, int(die[1] / args.scale) + 1
picture = [[(255, 255, 255)] * width for _ in range(height)]


def mark(x, y, colour, size):
    column, row = int(x / args.scale), height - 1 - int(y / args.scale)
    for dy in range(-size, size + 1):
        for dx in range(-size, size + 1):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                picture[row + dy][column + dx] = colour


for name, (master, x, y) in places.items():
    if master.endswith("sram_2kbyte_1rw1r_32x512_8"):
        for row in range(int(y / args.scale), min(height, int((y + args.macro_size[1]) / args.scale))):
            for column in range(int(x / args.scale), min(width, int((x + args.macro_size[0]) / args.scale))):
                picture[height - 1 - row][column] = (235, 235, 235)
for name, (master, x, y) in places.items():
    if re.match(r"spare_\d+_", name):
        mark(x, y, (170, 170, 170), 1)
counts = collections.Counter()
for name, label in taken.items():
    if name in places:
        mark(places[name][1], places[name][2], COLOURS.get(label, (0, 0, 0)), 3)
        counts[label] += 1
for label, pattern in PATTERNS.items():
    for name, (master, x, y) in places.items():
        if re.search(pattern, name):
            mark(x, y, (0, 0, 0), 2)

with open(args.out, "wb") as out:
    out.write(f"P6 {width} {height} 255\n".encode())
    out.write(bytes(value for row in picture for pixel in row for value in pixel))
print("fix map: " + ", ".join(f"{label} {count}" for label, count in sorted(counts.items())))

# Spare logic cells (no tie, buffer or flip-flop) against those the fix takes, by distance from the five counters
counters = [(x, y) for name, (master, x, y) in places.items()
            if any(re.search(PATTERNS[label], name) for label in PATTERNS if label != "id")]
middle = (sum(x for x, _ in counters) / len(counters), sum(y for _, y in counters) / len(counters))
logic = {name: (x, y) for name, (master, x, y) in places.items()
         if re.match(r"spare_\d+_", name) and re.search(r"__(inv|nand2|nor2|and2|or2|xor2|mux2)_", master)}
for radius in (150, 300, 500, 800):
    near = [name for name, (x, y) in logic.items() if abs(x - middle[0]) + abs(y - middle[1]) <= radius]
    used = [name for name in taken if name in logic and taken[name] != "id"]
    inside = [name for name in used if name in near]
    print(f"fix map: within {radius} um of the counters ({middle[0]:.0f}, {middle[1]:.0f}): {len(near)} spare logic cells,"
          f" {len(inside)} of the counters' {len(used)} taken there")
