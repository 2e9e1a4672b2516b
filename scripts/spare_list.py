#!/usr/bin/env python3
"""Writes the spare cell list of a layout: cluster, group, area, instance, kind and place of every spare cell."""

import argparse
import collections
import re
import sys

from spare_groups import TIE, cluster_label, spare_cell

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cells", required=True, help="the cells of one grid cluster besides its tie cell (SPARE_CELLS)")
parser.add_argument("--group-cells", help="the cells of one group cluster other than its tie cell (GROUP_SPARE_CELLS)")
parser.add_argument("--halo", type=float, required=True, help="MACRO_HALO in um")
parser.add_argument("--sram", required=True)
parser.add_argument("--sram-lef", required=True)
parser.add_argument("--source", default="", help="what the DEF is, for the list's header")
parser.add_argument("--used", help="the pin changes of a metal-only fix, whose spare cells are listed as used")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
if not body:
    sys.exit(f"spare list: {args.def_file} has no COMPONENTS")
components = {}
for statement in body.group(1).split(";"):
    match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", statement, re.S)
    if match:
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
if not rows:
    sys.exit(f"spare list: {args.def_file} has no rows")
banks = []
found = re.search(rf"MACRO {re.escape(args.sram)}\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(args.sram_lef).read(), re.S)
if not found:
    sys.exit(f"spare list: no size of {args.sram} in {args.sram_lef}")
width, height = float(found.group(1)), float(found.group(2))
for name, (master, x, y, orient) in components.items():
    if master == args.sram:
        banks.append((x, y))
core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows), max(x + w for x, _, w in rows), max(y for _, y, _ in rows))


def free_spans(low, high, spans):
    free, edge = [], low
    for start, end in sorted(spans):
        if start - args.halo > edge + 10.0:
            free.append((edge, start - args.halo))
        edge = max(edge, end + args.halo)
    if high > edge + 10.0:
        free.append((edge, high))
    return free


# Areas by the banks' rows and columns, as the flow finds them
def lines_of(values):
    merged = []
    for value in sorted(values):
        if not merged or value - merged[-1] > 10.0:
            merged.append(value)
    return merged


xs, ys = lines_of(x for x, _ in banks), lines_of(y for _, y in banks)
if len(xs) != 3 or len(ys) != 4:
    sys.exit(f"spare list: found banks in {len(xs)} columns and {len(ys)} rows, expected 3 and 4")
bands = free_spans(core[1], core[3], [(y, y + height) for y in ys])
columns = free_spans(core[0], core[2], [(x, x + width) for x in xs])
BAND_NAMES = ["south strip", "south channel", "centre band", "north channel", "north strip"]


def area_of(x, y):
    for (low, high), name in zip(bands, BAND_NAMES):
        if low - 5 <= y <= high + 5:
            return name
    if columns and x <= columns[0][1] + 5:
        return "west band"
    if columns and x >= columns[-1][0] - 5:
        return "east band"
    return "elsewhere"


clusters = collections.defaultdict(list)
prefixes = collections.defaultdict(set)
for name, component in components.items():
    cell = spare_cell(name)
    if cell:
        clusters[cell.cluster, cell.group].append((name, *component))
        prefixes[cell.cluster].add(cell.prefix)
if not clusters:
    sys.exit(f"spare list: no spare cells in {args.def_file}")

used = set()
if args.used:
    with open(args.used) as edits:
        for line in edits:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) == 4 and fields[0] in ("output", "rename"):
                used.add(fields[1])

contents = {"grid": collections.Counter(args.cells.split() + [TIE])}
if args.group_cells is not None:
    contents["group"] = collections.Counter(args.group_cells.split() + [TIE])
faults = [f"clusters {' and '.join(sorted(names))} share the number {number}"
          for number, names in sorted(prefixes.items()) if len(names) > 1]
lines = []
for (cluster, group), members in sorted(clusters.items(), key=lambda item: (item[0][0], item[0][1] or "")):
    label = cluster_label(group, cluster)
    found = collections.Counter(master for _, master, _, _, _ in members)
    wanted = contents.get("group" if group else "grid")
    if wanted is None:
        faults.append(f"cluster {label} stands beside a group, and no --group-cells gives its cells")
    elif found != wanted:
        faults.append(f"cluster {label} holds {sorted(found.elements())}, expected {sorted(wanted.elements())}")
    x = sum(m[2] for m in members) / len(members)
    y = sum(m[3] for m in members) / len(members)
    area = area_of(x, y)
    for name, master, cell_x, cell_y, orient in sorted(members, key=lambda m: m[0]):
        state = "used" if name in used else "free"
        lines.append(f"{cluster}\t{group or 'grid'}\t{area}\t{name}\t{master.replace('sky130_fd_sc_hd__', '')}\t{cell_x:.3f}"
                     f"\t{cell_y:.3f}\t{orient}\t{state}")
if faults:
    for fault in faults:
        print(f"spare list: {fault}")
    sys.exit(1)

with open(args.out, "w") as out:
    out.write(f"# Spare cells of pastel_ppf, generated by scripts/spare_list.py from {args.source or args.def_file}\n")
    out.write("# Places are the lower left corners of the cells in um; group is the group of registers that a cluster\n")
    out.write("# stands beside, or grid for the uniform clusters; every input is tied to its cluster's tie cell\n")
    out.write("# (spare_N_low, spare_N_high, or spare_<group>_N_low, spare_<group>_N_high beside a group), the flip-flops'\n")
    out.write("# clocks hang on the ungated core_clk branch, outputs are open in the base layers; cells marked used carry\n")
    out.write("# the metal-only fix, whose flip-flops take the names of its registers\n")
    out.write("cluster\tgroup\tarea\tinstance\tkind\tx_um\ty_um\torient\tstate\n")
    out.write("\n".join(lines) + "\n")
by_area = collections.Counter(area_of(sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))
                              for members in clusters.values())
beside = sum(1 for _, group in clusters if group)
print(f"spare list: {len(clusters)} clusters ({beside} beside groups), {len(lines)} cells, {len(used)} used by the fix, "
      + ", ".join(f"{count} in the {name}" for name, count in sorted(by_area.items())))
