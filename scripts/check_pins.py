#!/usr/bin/env python3
"""Holds the pins of a layout to the pin order handed to the neighbours (flow/pin_order.tsv).

Every pin of the order file must lie on the same edge, in the same order along it, on the same layer and
within --tolerance um of its stated place, and the layout may have no signal pin that the file lacks. Every
miss is printed, and the exit code is 1 if there is any.
"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--tolerance", type=float, default=0.5)
args = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


# Order file
wanted = {}
for line in open(args.order):
    if line.startswith("#") or line.startswith("edge\t") or not line.strip():
        continue
    edge, index, pin, layer, x, y = line.rstrip("\n").split("\t")
    wanted[pin] = (edge, int(index), layer, float(x), float(y))
if not wanted:
    sys.exit(f"check pins: no pins in {args.order}")

# Layout
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
placed = {}
for statement in body.split(";"):
    if not statement.strip().startswith("-"):
        continue
    name = statement.split()[1].replace("\\", "")
    use = re.search(r"\+ USE (\w+)", statement)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    layer = re.search(r"\+ LAYER (\S+)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    if not layer or not place:
        miss(f"{name} is not placed")
        continue
    x, y = (int(value) / units for value in place.groups())
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    placed[name] = (min(distances, key=distances.get), layer.group(1), x, y)

for name in sorted(set(placed) - set(wanted)):
    miss(f"{name} is in the layout but not in the pin order")
for name in sorted(set(wanted) - set(placed)):
    miss(f"{name} is in the pin order but not in the layout")

# Edge, layer and place of each pin
for name in sorted(set(wanted) & set(placed)):
    edge, _, layer, x, y = wanted[name]
    found_edge, found_layer, found_x, found_y = placed[name]
    if found_edge != edge:
        miss(f"{name} is on the {found_edge} edge, the pin order has {edge}")
    if found_layer != layer:
        miss(f"{name} is on {found_layer}, the pin order has {layer}")
    if max(abs(found_x - x), abs(found_y - y)) > args.tolerance:
        miss(f"{name} is at ({found_x:.3f}, {found_y:.3f}), the pin order has ({x:.3f}, {y:.3f})")

# Order along each edge, clockwise as in the file; an entry is (name, layer, x, y)
along = {"west": lambda pin: pin[3], "north": lambda pin: pin[2], "east": lambda pin: -pin[3], "south": lambda pin: -pin[2]}
edges = collections.defaultdict(list)
for name, pin in placed.items():
    if name in wanted and wanted[name][0] == pin[0]:
        edges[pin[0]].append((name,) + pin[1:])
for edge, pins in edges.items():
    layout_order = [pin[0] for pin in sorted(pins, key=along[edge])]
    file_order = sorted(layout_order, key=lambda name: wanted[name][1])
    for position, (have, want) in enumerate(zip(layout_order, file_order)):
        if have != want:
            miss(f"{edge} edge: pin {position} is {have}, the pin order has {want}")
            break

print(f"{len(misses)} missed" if misses else f"{len(placed)} pins on their edges, layers, places and in order")
sys.exit(1 if misses else 0)
